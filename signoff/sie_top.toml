# ==========================================================================
# sie_top.toml: sign-off configuration of the engine's top level
# ==========================================================================

include = "signoff/sie_top.limits.toml"
design  = "designs/sie_top.json"

[files]
synth = "build/sie_top/synth/sie_top.v"
def   = "build/sie_top/final.def"
gds   = "build/sie_top/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sie_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sie_top_shift.sdc"]

# --------------------------------------------------------------------------
# Macros: the lane partition and the kit's memories
# --------------------------------------------------------------------------
[[macro]]
name = "sie_lane"
lef  = "build/sie_top/lane/sie_lane.lef"
gds  = "build/sie_lane/final.gds"
lib  = { slow = "build/sie_top/lane/sie_lane_SS.lib", typical = "build/sie_top/lane/sie_lane_TT.lib", fast = "build/sie_top/lane/sie_lane_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
