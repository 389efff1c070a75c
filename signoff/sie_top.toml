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
lef  = "build/sie_lane/views/sie_lane.lef"
gds  = "build/sie_lane/final.gds"
lib  = { slow = "build/sie_lane/views/sie_lane_SS.lib", typical = "build/sie_lane/views/sie_lane_TT.lib", fast = "build/sie_lane/views/sie_lane_FF.lib" }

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

# --------------------------------------------------------------------------
# Crossings between clk_fab and clk_core
# --------------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["u_stream_fifo.write_pointer_gray", "u_stream_fifo.read_pointer_gray"]
gated_by = ["u_stream_fifo.u_clear.fab_hold_n", "u_stream_fifo.u_clear.core_hold_n"]
reason   = "Gray pointers of the stream FIFO, each bit into a two-flop synchronizer of the other domain, held at zero by its side's clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.u_clear.core_request", "u_stream_fifo.u_clear.core_acknowledge",
          "u_stream_fifo.u_clear.fab_request", "u_stream_fifo.u_clear.fab_acknowledge"]
reason = "four-phase request and acknowledge levels of the FIFO clear handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_fifo.last_column"]
reason = "the tlast column is written on clk_fab and read on clk_core only at entries that the synchronized write pointer has passed, as the FIFO memories' words are"

# Resets in the functional mode: each port is sampled by the first stage of
# a reset synchronizer. The test-mode bypass is one AND-OR cell in each
# synchronizer, whose port term test_mode holds at 0.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_fab_n"]
to     = ["u_core_reset_sync.stage1", "u_result_reset_sync.stage1", "u_fab_reset_sync.stage1",
          "u_fetch_input.u_core_reset_sync.stage1"]
reason = "reset ports into the first stages of their domains' reset synchronizers"

# Test: test_mode at 1 bypasses the synchronizers, and the tester drives the
# reset ports as levels that stay put while the chains shift
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_fab_n"]
reason = "reset ports bypass the synchronizers in test mode and are held by the tester"

# scan_in reaches the lanes' scan inputs, whose flops scan_en holds on their
# functional inputs in the functional mode
[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "scan_in carries data only in shift mode; scan_en is 0 in the functional mode"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["result_tdata[56]", "result_tdata[57]", "result_tdata[58]", "result_tdata[59]",
          "result_tdata[60]", "result_tdata[61]", "result_tdata[62]"]
reason = "bits 62 to 56 are named by no result message and are 0 (interface, section 4)"

# --------------------------------------------------------------------------
# Planted faults: the configuration map and the metal-ID bits
# --------------------------------------------------------------------------
[[fault]]
patch = "tests/faults/silent_writes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_major.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_unknown.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_id_value.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/address_0b_read_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/long_write_code3_only.patch"
fails = "bench"

# --------------------------------------------------------------------------
# Power: the bumps over the M9 straps
# --------------------------------------------------------------------------
# The sources are written by flow/top/bump_sources.tcl from the bump array
# (make top-power-sources): points on each pad's M9 strap of its own rail.
[power]
sources.VDD = [
    ["M9", 8.000, 15.000],
    ["M9", 8.000, 17.000],
    ["M9", 8.000, 19.000],
    ["M9", 8.000, 21.000],
    ["M9", 8.000, 23.000],
    ["M9", 8.000, 25.000],
    ["M9", 8.000, 27.000],
    ["M9", 8.000, 29.000],
    ["M9", 8.000, 65.000],
    ["M9", 8.000, 67.000],
    ["M9", 8.000, 69.000],
    ["M9", 8.000, 71.000],
    ["M9", 8.000, 73.000],
    ["M9", 8.000, 75.000],
    ["M9", 8.000, 77.000],
    ["M9", 8.000, 79.000],
    ["M9", 8.000, 115.000],
    ["M9", 8.000, 117.000],
    ["M9", 8.000, 119.000],
    ["M9", 8.000, 121.000],
    ["M9", 8.000, 123.000],
    ["M9", 8.000, 125.000],
    ["M9", 8.000, 127.000],
    ["M9", 8.000, 129.000],
    ["M9", 8.000, 165.000],
    ["M9", 8.000, 167.000],
    ["M9", 8.000, 169.000],
    ["M9", 8.000, 171.000],
    ["M9", 8.000, 173.000],
    ["M9", 8.000, 175.000],
    ["M9", 8.000, 177.000],
    ["M9", 8.000, 179.000],
    ["M9", 8.000, 215.000],
    ["M9", 8.000, 217.000],
    ["M9", 8.000, 219.000],
    ["M9", 8.000, 221.000],
    ["M9", 8.000, 223.000],
    ["M9", 8.000, 225.000],
    ["M9", 8.000, 227.000],
    ["M9", 8.000, 229.000],
    ["M9", 58.000, 15.000],
    ["M9", 58.000, 17.000],
    ["M9", 58.000, 19.000],
    ["M9", 58.000, 21.000],
    ["M9", 58.000, 23.000],
    ["M9", 58.000, 25.000],
    ["M9", 58.000, 27.000],
    ["M9", 58.000, 29.000],
    ["M9", 58.000, 65.000],
    ["M9", 58.000, 67.000],
    ["M9", 58.000, 69.000],
    ["M9", 58.000, 71.000],
    ["M9", 58.000, 73.000],
    ["M9", 58.000, 75.000],
    ["M9", 58.000, 77.000],
    ["M9", 58.000, 79.000],
    ["M9", 58.000, 115.000],
    ["M9", 58.000, 117.000],
    ["M9", 58.000, 119.000],
    ["M9", 58.000, 121.000],
    ["M9", 58.000, 123.000],
    ["M9", 58.000, 125.000],
    ["M9", 58.000, 127.000],
    ["M9", 58.000, 129.000],
    ["M9", 58.000, 165.000],
    ["M9", 58.000, 167.000],
    ["M9", 58.000, 169.000],
    ["M9", 58.000, 171.000],
    ["M9", 58.000, 173.000],
    ["M9", 58.000, 175.000],
    ["M9", 58.000, 177.000],
    ["M9", 58.000, 179.000],
    ["M9", 58.000, 215.000],
    ["M9", 58.000, 217.000],
    ["M9", 58.000, 219.000],
    ["M9", 58.000, 221.000],
    ["M9", 58.000, 223.000],
    ["M9", 58.000, 225.000],
    ["M9", 58.000, 227.000],
    ["M9", 58.000, 229.000],
    ["M9", 108.000, 15.000],
    ["M9", 108.000, 17.000],
    ["M9", 108.000, 19.000],
    ["M9", 108.000, 21.000],
    ["M9", 108.000, 23.000],
    ["M9", 108.000, 25.000],
    ["M9", 108.000, 27.000],
    ["M9", 108.000, 29.000],
    ["M9", 108.000, 65.000],
    ["M9", 108.000, 67.000],
    ["M9", 108.000, 69.000],
    ["M9", 108.000, 71.000],
    ["M9", 108.000, 73.000],
    ["M9", 108.000, 75.000],
    ["M9", 108.000, 77.000],
    ["M9", 108.000, 79.000],
    ["M9", 108.000, 115.000],
    ["M9", 108.000, 117.000],
    ["M9", 108.000, 119.000],
    ["M9", 108.000, 121.000],
    ["M9", 108.000, 123.000],
    ["M9", 108.000, 125.000],
    ["M9", 108.000, 127.000],
    ["M9", 108.000, 129.000],
    ["M9", 108.000, 165.000],
    ["M9", 108.000, 167.000],
    ["M9", 108.000, 169.000],
    ["M9", 108.000, 171.000],
    ["M9", 108.000, 173.000],
    ["M9", 108.000, 175.000],
    ["M9", 108.000, 177.000],
    ["M9", 108.000, 179.000],
    ["M9", 108.000, 215.000],
    ["M9", 108.000, 217.000],
    ["M9", 108.000, 219.000],
    ["M9", 108.000, 221.000],
    ["M9", 108.000, 223.000],
    ["M9", 108.000, 225.000],
    ["M9", 108.000, 227.000],
    ["M9", 108.000, 229.000],
    ["M9", 158.000, 15.000],
    ["M9", 158.000, 17.000],
    ["M9", 158.000, 19.000],
    ["M9", 158.000, 21.000],
    ["M9", 158.000, 23.000],
    ["M9", 158.000, 25.000],
    ["M9", 158.000, 27.000],
    ["M9", 158.000, 29.000],
    ["M9", 158.000, 65.000],
    ["M9", 158.000, 67.000],
    ["M9", 158.000, 69.000],
    ["M9", 158.000, 71.000],
    ["M9", 158.000, 73.000],
    ["M9", 158.000, 75.000],
    ["M9", 158.000, 77.000],
    ["M9", 158.000, 79.000],
    ["M9", 158.000, 115.000],
    ["M9", 158.000, 117.000],
    ["M9", 158.000, 119.000],
    ["M9", 158.000, 121.000],
    ["M9", 158.000, 123.000],
    ["M9", 158.000, 125.000],
    ["M9", 158.000, 127.000],
    ["M9", 158.000, 129.000],
    ["M9", 158.000, 165.000],
    ["M9", 158.000, 167.000],
    ["M9", 158.000, 169.000],
    ["M9", 158.000, 171.000],
    ["M9", 158.000, 173.000],
    ["M9", 158.000, 175.000],
    ["M9", 158.000, 177.000],
    ["M9", 158.000, 179.000],
    ["M9", 158.000, 215.000],
    ["M9", 158.000, 217.000],
    ["M9", 158.000, 219.000],
    ["M9", 158.000, 221.000],
    ["M9", 158.000, 223.000],
    ["M9", 158.000, 225.000],
    ["M9", 158.000, 227.000],
    ["M9", 158.000, 229.000],
    ["M9", 208.000, 15.000],
    ["M9", 208.000, 17.000],
    ["M9", 208.000, 19.000],
    ["M9", 208.000, 21.000],
    ["M9", 208.000, 23.000],
    ["M9", 208.000, 25.000],
    ["M9", 208.000, 27.000],
    ["M9", 208.000, 29.000],
    ["M9", 208.000, 65.000],
    ["M9", 208.000, 67.000],
    ["M9", 208.000, 69.000],
    ["M9", 208.000, 71.000],
    ["M9", 208.000, 73.000],
    ["M9", 208.000, 75.000],
    ["M9", 208.000, 77.000],
    ["M9", 208.000, 79.000],
    ["M9", 208.000, 115.000],
    ["M9", 208.000, 117.000],
    ["M9", 208.000, 119.000],
    ["M9", 208.000, 121.000],
    ["M9", 208.000, 123.000],
    ["M9", 208.000, 125.000],
    ["M9", 208.000, 127.000],
    ["M9", 208.000, 129.000],
    ["M9", 208.000, 165.000],
    ["M9", 208.000, 167.000],
    ["M9", 208.000, 169.000],
    ["M9", 208.000, 171.000],
    ["M9", 208.000, 173.000],
    ["M9", 208.000, 175.000],
    ["M9", 208.000, 177.000],
    ["M9", 208.000, 179.000],
    ["M9", 208.000, 215.000],
    ["M9", 208.000, 217.000],
    ["M9", 208.000, 219.000],
    ["M9", 208.000, 221.000],
    ["M9", 208.000, 223.000],
    ["M9", 208.000, 225.000],
    ["M9", 208.000, 227.000],
    ["M9", 208.000, 229.000],
    ["M9", 258.000, 121.000],
    ["M9", 258.000, 123.000],
    ["M9", 258.000, 125.000],
    ["M9", 258.000, 127.000],
    ["M9", 258.000, 129.000],
    ["M9", 258.000, 165.000],
    ["M9", 258.000, 167.000],
    ["M9", 258.000, 169.000],
    ["M9", 258.000, 171.000],
    ["M9", 258.000, 173.000],
    ["M9", 258.000, 175.000],
    ["M9", 258.000, 177.000],
    ["M9", 258.000, 179.000],
    ["M9", 258.000, 215.000],
    ["M9", 258.000, 217.000],
    ["M9", 258.000, 219.000],
    ["M9", 258.000, 221.000],
    ["M9", 258.000, 223.000],
    ["M9", 258.000, 225.000],
    ["M9", 258.000, 227.000],
    ["M9", 258.000, 229.000],
    ["M9", 308.000, 121.000],
    ["M9", 308.000, 123.000],
    ["M9", 308.000, 125.000],
    ["M9", 308.000, 127.000],
    ["M9", 308.000, 129.000],
    ["M9", 308.000, 165.000],
    ["M9", 308.000, 167.000],
    ["M9", 308.000, 169.000],
    ["M9", 308.000, 171.000],
    ["M9", 308.000, 173.000],
    ["M9", 308.000, 175.000],
    ["M9", 308.000, 177.000],
    ["M9", 308.000, 179.000],
    ["M9", 308.000, 215.000],
    ["M9", 308.000, 217.000],
    ["M9", 308.000, 219.000],
    ["M9", 308.000, 221.000],
    ["M9", 308.000, 223.000],
    ["M9", 308.000, 225.000],
    ["M9", 308.000, 227.000],
    ["M9", 308.000, 229.000],
    ["M9", 358.000, 121.000],
    ["M9", 358.000, 123.000],
    ["M9", 358.000, 125.000],
    ["M9", 358.000, 127.000],
    ["M9", 358.000, 129.000],
    ["M9", 358.000, 165.000],
    ["M9", 358.000, 167.000],
    ["M9", 358.000, 169.000],
    ["M9", 358.000, 171.000],
    ["M9", 358.000, 173.000],
    ["M9", 358.000, 175.000],
    ["M9", 358.000, 177.000],
    ["M9", 358.000, 179.000],
    ["M9", 358.000, 215.000],
    ["M9", 358.000, 217.000],
    ["M9", 358.000, 219.000],
    ["M9", 358.000, 221.000],
    ["M9", 358.000, 223.000],
    ["M9", 358.000, 225.000],
    ["M9", 358.000, 227.000],
    ["M9", 358.000, 229.000],
    ["M9", 408.000, 121.000],
    ["M9", 408.000, 123.000],
    ["M9", 408.000, 125.000],
    ["M9", 408.000, 127.000],
    ["M9", 408.000, 129.000],
    ["M9", 408.000, 165.000],
    ["M9", 408.000, 167.000],
    ["M9", 408.000, 169.000],
    ["M9", 408.000, 171.000],
    ["M9", 408.000, 173.000],
    ["M9", 408.000, 175.000],
    ["M9", 408.000, 177.000],
    ["M9", 408.000, 179.000],
    ["M9", 408.000, 215.000],
    ["M9", 408.000, 217.000],
    ["M9", 408.000, 219.000],
    ["M9", 408.000, 221.000],
    ["M9", 408.000, 223.000],
    ["M9", 408.000, 225.000],
    ["M9", 408.000, 227.000],
    ["M9", 408.000, 229.000],
]
sources.VSS = [
    ["M9", 13.000, 40.000],
    ["M9", 13.000, 42.000],
    ["M9", 13.000, 44.000],
    ["M9", 13.000, 46.000],
    ["M9", 13.000, 48.000],
    ["M9", 13.000, 50.000],
    ["M9", 13.000, 52.000],
    ["M9", 13.000, 54.000],
    ["M9", 13.000, 90.000],
    ["M9", 13.000, 92.000],
    ["M9", 13.000, 94.000],
    ["M9", 13.000, 96.000],
    ["M9", 13.000, 98.000],
    ["M9", 13.000, 100.000],
    ["M9", 13.000, 102.000],
    ["M9", 13.000, 104.000],
    ["M9", 13.000, 140.000],
    ["M9", 13.000, 142.000],
    ["M9", 13.000, 144.000],
    ["M9", 13.000, 146.000],
    ["M9", 13.000, 148.000],
    ["M9", 13.000, 150.000],
    ["M9", 13.000, 152.000],
    ["M9", 13.000, 154.000],
    ["M9", 13.000, 190.000],
    ["M9", 13.000, 192.000],
    ["M9", 13.000, 194.000],
    ["M9", 13.000, 196.000],
    ["M9", 13.000, 198.000],
    ["M9", 13.000, 200.000],
    ["M9", 13.000, 202.000],
    ["M9", 13.000, 204.000],
    ["M9", 63.000, 40.000],
    ["M9", 63.000, 42.000],
    ["M9", 63.000, 44.000],
    ["M9", 63.000, 46.000],
    ["M9", 63.000, 48.000],
    ["M9", 63.000, 50.000],
    ["M9", 63.000, 52.000],
    ["M9", 63.000, 54.000],
    ["M9", 63.000, 90.000],
    ["M9", 63.000, 92.000],
    ["M9", 63.000, 94.000],
    ["M9", 63.000, 96.000],
    ["M9", 63.000, 98.000],
    ["M9", 63.000, 100.000],
    ["M9", 63.000, 102.000],
    ["M9", 63.000, 104.000],
    ["M9", 63.000, 140.000],
    ["M9", 63.000, 142.000],
    ["M9", 63.000, 144.000],
    ["M9", 63.000, 146.000],
    ["M9", 63.000, 148.000],
    ["M9", 63.000, 150.000],
    ["M9", 63.000, 152.000],
    ["M9", 63.000, 154.000],
    ["M9", 63.000, 190.000],
    ["M9", 63.000, 192.000],
    ["M9", 63.000, 194.000],
    ["M9", 63.000, 196.000],
    ["M9", 63.000, 198.000],
    ["M9", 63.000, 200.000],
    ["M9", 63.000, 202.000],
    ["M9", 63.000, 204.000],
    ["M9", 113.000, 40.000],
    ["M9", 113.000, 42.000],
    ["M9", 113.000, 44.000],
    ["M9", 113.000, 46.000],
    ["M9", 113.000, 48.000],
    ["M9", 113.000, 50.000],
    ["M9", 113.000, 52.000],
    ["M9", 113.000, 54.000],
    ["M9", 113.000, 90.000],
    ["M9", 113.000, 92.000],
    ["M9", 113.000, 94.000],
    ["M9", 113.000, 96.000],
    ["M9", 113.000, 98.000],
    ["M9", 113.000, 100.000],
    ["M9", 113.000, 102.000],
    ["M9", 113.000, 104.000],
    ["M9", 113.000, 140.000],
    ["M9", 113.000, 142.000],
    ["M9", 113.000, 144.000],
    ["M9", 113.000, 146.000],
    ["M9", 113.000, 148.000],
    ["M9", 113.000, 150.000],
    ["M9", 113.000, 152.000],
    ["M9", 113.000, 154.000],
    ["M9", 113.000, 190.000],
    ["M9", 113.000, 192.000],
    ["M9", 113.000, 194.000],
    ["M9", 113.000, 196.000],
    ["M9", 113.000, 198.000],
    ["M9", 113.000, 200.000],
    ["M9", 113.000, 202.000],
    ["M9", 113.000, 204.000],
    ["M9", 163.000, 40.000],
    ["M9", 163.000, 42.000],
    ["M9", 163.000, 44.000],
    ["M9", 163.000, 46.000],
    ["M9", 163.000, 48.000],
    ["M9", 163.000, 50.000],
    ["M9", 163.000, 52.000],
    ["M9", 163.000, 54.000],
    ["M9", 163.000, 90.000],
    ["M9", 163.000, 92.000],
    ["M9", 163.000, 94.000],
    ["M9", 163.000, 96.000],
    ["M9", 163.000, 98.000],
    ["M9", 163.000, 100.000],
    ["M9", 163.000, 102.000],
    ["M9", 163.000, 104.000],
    ["M9", 163.000, 140.000],
    ["M9", 163.000, 142.000],
    ["M9", 163.000, 144.000],
    ["M9", 163.000, 146.000],
    ["M9", 163.000, 148.000],
    ["M9", 163.000, 150.000],
    ["M9", 163.000, 152.000],
    ["M9", 163.000, 154.000],
    ["M9", 163.000, 190.000],
    ["M9", 163.000, 192.000],
    ["M9", 163.000, 194.000],
    ["M9", 163.000, 196.000],
    ["M9", 163.000, 198.000],
    ["M9", 163.000, 200.000],
    ["M9", 163.000, 202.000],
    ["M9", 163.000, 204.000],
    ["M9", 213.000, 140.000],
    ["M9", 213.000, 142.000],
    ["M9", 213.000, 144.000],
    ["M9", 213.000, 146.000],
    ["M9", 213.000, 148.000],
    ["M9", 213.000, 150.000],
    ["M9", 213.000, 152.000],
    ["M9", 213.000, 154.000],
    ["M9", 213.000, 190.000],
    ["M9", 213.000, 192.000],
    ["M9", 213.000, 194.000],
    ["M9", 213.000, 196.000],
    ["M9", 213.000, 198.000],
    ["M9", 213.000, 200.000],
    ["M9", 213.000, 202.000],
    ["M9", 213.000, 204.000],
    ["M9", 263.000, 140.000],
    ["M9", 263.000, 142.000],
    ["M9", 263.000, 144.000],
    ["M9", 263.000, 146.000],
    ["M9", 263.000, 148.000],
    ["M9", 263.000, 150.000],
    ["M9", 263.000, 152.000],
    ["M9", 263.000, 154.000],
    ["M9", 263.000, 190.000],
    ["M9", 263.000, 192.000],
    ["M9", 263.000, 194.000],
    ["M9", 263.000, 196.000],
    ["M9", 263.000, 198.000],
    ["M9", 263.000, 200.000],
    ["M9", 263.000, 202.000],
    ["M9", 263.000, 204.000],
    ["M9", 313.000, 140.000],
    ["M9", 313.000, 142.000],
    ["M9", 313.000, 144.000],
    ["M9", 313.000, 146.000],
    ["M9", 313.000, 148.000],
    ["M9", 313.000, 150.000],
    ["M9", 313.000, 152.000],
    ["M9", 313.000, 154.000],
    ["M9", 313.000, 190.000],
    ["M9", 313.000, 192.000],
    ["M9", 313.000, 194.000],
    ["M9", 313.000, 196.000],
    ["M9", 313.000, 198.000],
    ["M9", 313.000, 200.000],
    ["M9", 313.000, 202.000],
    ["M9", 313.000, 204.000],
    ["M9", 363.000, 140.000],
    ["M9", 363.000, 142.000],
    ["M9", 363.000, 144.000],
    ["M9", 363.000, 146.000],
    ["M9", 363.000, 148.000],
    ["M9", 363.000, 150.000],
    ["M9", 363.000, 152.000],
    ["M9", 363.000, 154.000],
    ["M9", 363.000, 190.000],
    ["M9", 363.000, 192.000],
    ["M9", 363.000, 194.000],
    ["M9", 363.000, 196.000],
    ["M9", 363.000, 198.000],
    ["M9", 363.000, 200.000],
    ["M9", 363.000, 202.000],
    ["M9", 363.000, 204.000],
    ["M9", 413.000, 140.000],
    ["M9", 413.000, 142.000],
    ["M9", 413.000, 144.000],
    ["M9", 413.000, 146.000],
    ["M9", 413.000, 148.000],
    ["M9", 413.000, 150.000],
    ["M9", 413.000, 152.000],
    ["M9", 413.000, 154.000],
    ["M9", 413.000, 190.000],
    ["M9", 413.000, 192.000],
    ["M9", 413.000, 194.000],
    ["M9", 413.000, 196.000],
    ["M9", 413.000, 198.000],
    ["M9", 413.000, 200.000],
    ["M9", 413.000, 202.000],
    ["M9", 413.000, 204.000],
]
