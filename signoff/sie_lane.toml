# ==========================================================================
# sie_lane.toml: sign-off configuration of the lane partition
# ==========================================================================

include = "signoff/sie_lane.limits.toml"
design  = "designs/sie_lane.json"

[files]
synth = "build/sie_lane/synth/sie_lane.v"
def   = "build/sie_lane/final.def"
gds   = "build/sie_lane/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sie_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sie_lane_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets outside the lane, derived at 0.909 ns in the specification
# --------------------------------------------------------------------------
[[timing.port]]
name      = "stage_*"
modes     = ["func"]
input_ns  = [0.010, 0.570]

[[timing.port]]
name      = "task_*"
modes     = ["func"]
input_ns  = [0.010, 0.570]

[[timing.port]]
name      = "probe_credit"
modes     = ["func"]
input_ns  = [0.010, 0.660]

[[timing.port]]
name      = "probe_rsp_*"
modes     = ["func"]
input_ns  = [0.010, 0.660]

[[timing.port]]
name      = "probe_req_*"
modes     = ["func"]
output_ns = [0.0, 0.660]

[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_ns  = [0.0, 0.660]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The bench's sustained workload gives the activity. The drop is fed over
# the M6 supply pins, where the top's M7 straps join the lane.
[power]
workload = "test=workload"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
