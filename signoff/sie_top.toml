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
# a reset synchronizer. Synthesis folded the test-mode bypass of the core
# reset into its loads as OA222 gates with a consensus term, so rst_core_n
# also reaches those gates; with test_mode at 0 the synchronized term alone
# sets their output, so the port can move none of them.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_fab_n"]
to     = ["u_core_reset_sync.stage1", "u_fab_reset_sync.stage1", "u_fetch_input.u_core_reset_sync.stage1"]
reason = "reset ports into the first stages of their domains' reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "consensus term of the folded test-mode bypass, masked while test_mode is 0"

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
# Power: the bumps over the M9 straps
# --------------------------------------------------------------------------
# The sources are written by flow/top/bump_sources.tcl from the bump array
# (make top-power-sources): points on each pad's M9 strap of its own rail.
[power]
sources.VDD = [
    ["M9", 18.500, 3.000],
    ["M9", 18.500, 5.000],
    ["M9", 18.500, 7.000],
    ["M9", 18.500, 9.000],
    ["M9", 18.500, 11.000],
    ["M9", 18.500, 13.000],
    ["M9", 18.500, 15.000],
    ["M9", 18.500, 17.000],
    ["M9", 18.500, 53.000],
    ["M9", 18.500, 55.000],
    ["M9", 18.500, 57.000],
    ["M9", 18.500, 59.000],
    ["M9", 18.500, 61.000],
    ["M9", 18.500, 63.000],
    ["M9", 18.500, 65.000],
    ["M9", 18.500, 67.000],
    ["M9", 18.500, 103.000],
    ["M9", 18.500, 105.000],
    ["M9", 18.500, 107.000],
    ["M9", 18.500, 109.000],
    ["M9", 18.500, 111.000],
    ["M9", 18.500, 113.000],
    ["M9", 18.500, 115.000],
    ["M9", 18.500, 117.000],
    ["M9", 18.500, 153.000],
    ["M9", 18.500, 155.000],
    ["M9", 18.500, 157.000],
    ["M9", 18.500, 159.000],
    ["M9", 18.500, 161.000],
    ["M9", 18.500, 163.000],
    ["M9", 18.500, 165.000],
    ["M9", 18.500, 167.000],
    ["M9", 18.500, 203.000],
    ["M9", 18.500, 205.000],
    ["M9", 18.500, 207.000],
    ["M9", 18.500, 209.000],
    ["M9", 18.500, 211.000],
    ["M9", 18.500, 213.000],
    ["M9", 18.500, 215.000],
    ["M9", 18.500, 217.000],
    ["M9", 68.500, 3.000],
    ["M9", 68.500, 5.000],
    ["M9", 68.500, 7.000],
    ["M9", 68.500, 9.000],
    ["M9", 68.500, 11.000],
    ["M9", 68.500, 13.000],
    ["M9", 68.500, 15.000],
    ["M9", 68.500, 17.000],
    ["M9", 68.500, 53.000],
    ["M9", 68.500, 55.000],
    ["M9", 68.500, 57.000],
    ["M9", 68.500, 59.000],
    ["M9", 68.500, 61.000],
    ["M9", 68.500, 63.000],
    ["M9", 68.500, 65.000],
    ["M9", 68.500, 67.000],
    ["M9", 68.500, 103.000],
    ["M9", 68.500, 105.000],
    ["M9", 68.500, 107.000],
    ["M9", 68.500, 109.000],
    ["M9", 68.500, 111.000],
    ["M9", 68.500, 113.000],
    ["M9", 68.500, 115.000],
    ["M9", 68.500, 117.000],
    ["M9", 68.500, 153.000],
    ["M9", 68.500, 155.000],
    ["M9", 68.500, 157.000],
    ["M9", 68.500, 159.000],
    ["M9", 68.500, 161.000],
    ["M9", 68.500, 163.000],
    ["M9", 68.500, 165.000],
    ["M9", 68.500, 167.000],
    ["M9", 68.500, 203.000],
    ["M9", 68.500, 205.000],
    ["M9", 68.500, 207.000],
    ["M9", 68.500, 209.000],
    ["M9", 68.500, 211.000],
    ["M9", 68.500, 213.000],
    ["M9", 68.500, 215.000],
    ["M9", 68.500, 217.000],
    ["M9", 118.500, 3.000],
    ["M9", 118.500, 5.000],
    ["M9", 118.500, 7.000],
    ["M9", 118.500, 9.000],
    ["M9", 118.500, 11.000],
    ["M9", 118.500, 13.000],
    ["M9", 118.500, 15.000],
    ["M9", 118.500, 17.000],
    ["M9", 118.500, 53.000],
    ["M9", 118.500, 55.000],
    ["M9", 118.500, 57.000],
    ["M9", 118.500, 59.000],
    ["M9", 118.500, 61.000],
    ["M9", 118.500, 63.000],
    ["M9", 118.500, 65.000],
    ["M9", 118.500, 67.000],
    ["M9", 118.500, 103.000],
    ["M9", 118.500, 105.000],
    ["M9", 118.500, 107.000],
    ["M9", 118.500, 109.000],
    ["M9", 118.500, 111.000],
    ["M9", 118.500, 113.000],
    ["M9", 118.500, 115.000],
    ["M9", 118.500, 117.000],
    ["M9", 118.500, 153.000],
    ["M9", 118.500, 155.000],
    ["M9", 118.500, 157.000],
    ["M9", 118.500, 159.000],
    ["M9", 118.500, 161.000],
    ["M9", 118.500, 163.000],
    ["M9", 118.500, 165.000],
    ["M9", 118.500, 167.000],
    ["M9", 118.500, 203.000],
    ["M9", 118.500, 205.000],
    ["M9", 118.500, 207.000],
    ["M9", 118.500, 209.000],
    ["M9", 118.500, 211.000],
    ["M9", 118.500, 213.000],
    ["M9", 118.500, 215.000],
    ["M9", 118.500, 217.000],
    ["M9", 168.500, 3.000],
    ["M9", 168.500, 5.000],
    ["M9", 168.500, 7.000],
    ["M9", 168.500, 9.000],
    ["M9", 168.500, 11.000],
    ["M9", 168.500, 13.000],
    ["M9", 168.500, 15.000],
    ["M9", 168.500, 17.000],
    ["M9", 168.500, 53.000],
    ["M9", 168.500, 55.000],
    ["M9", 168.500, 57.000],
    ["M9", 168.500, 59.000],
    ["M9", 168.500, 61.000],
    ["M9", 168.500, 63.000],
    ["M9", 168.500, 65.000],
    ["M9", 168.500, 67.000],
    ["M9", 168.500, 103.000],
    ["M9", 168.500, 105.000],
    ["M9", 168.500, 107.000],
    ["M9", 168.500, 109.000],
    ["M9", 168.500, 111.000],
    ["M9", 168.500, 113.000],
    ["M9", 168.500, 115.000],
    ["M9", 168.500, 117.000],
    ["M9", 168.500, 153.000],
    ["M9", 168.500, 155.000],
    ["M9", 168.500, 157.000],
    ["M9", 168.500, 159.000],
    ["M9", 168.500, 161.000],
    ["M9", 168.500, 163.000],
    ["M9", 168.500, 165.000],
    ["M9", 168.500, 167.000],
    ["M9", 168.500, 203.000],
    ["M9", 168.500, 205.000],
    ["M9", 168.500, 207.000],
    ["M9", 168.500, 209.000],
    ["M9", 168.500, 211.000],
    ["M9", 168.500, 213.000],
    ["M9", 168.500, 215.000],
    ["M9", 168.500, 217.000],
    ["M9", 218.500, 3.000],
    ["M9", 218.500, 5.000],
    ["M9", 218.500, 7.000],
    ["M9", 218.500, 9.000],
    ["M9", 218.500, 11.000],
    ["M9", 218.500, 13.000],
    ["M9", 218.500, 15.000],
    ["M9", 218.500, 17.000],
    ["M9", 218.500, 53.000],
    ["M9", 218.500, 55.000],
    ["M9", 218.500, 57.000],
    ["M9", 218.500, 59.000],
    ["M9", 218.500, 61.000],
    ["M9", 218.500, 63.000],
    ["M9", 218.500, 65.000],
    ["M9", 218.500, 67.000],
    ["M9", 218.500, 103.000],
    ["M9", 218.500, 105.000],
    ["M9", 218.500, 107.000],
    ["M9", 218.500, 109.000],
    ["M9", 218.500, 111.000],
    ["M9", 218.500, 113.000],
    ["M9", 218.500, 115.000],
    ["M9", 218.500, 117.000],
    ["M9", 218.500, 153.000],
    ["M9", 218.500, 155.000],
    ["M9", 218.500, 157.000],
    ["M9", 218.500, 159.000],
    ["M9", 218.500, 161.000],
    ["M9", 218.500, 163.000],
    ["M9", 218.500, 165.000],
    ["M9", 218.500, 167.000],
    ["M9", 218.500, 203.000],
    ["M9", 218.500, 205.000],
    ["M9", 218.500, 207.000],
    ["M9", 218.500, 209.000],
    ["M9", 218.500, 211.000],
    ["M9", 218.500, 213.000],
    ["M9", 218.500, 215.000],
    ["M9", 218.500, 217.000],
    ["M9", 268.500, 153.000],
    ["M9", 268.500, 155.000],
    ["M9", 268.500, 157.000],
    ["M9", 268.500, 159.000],
    ["M9", 268.500, 161.000],
    ["M9", 268.500, 163.000],
    ["M9", 268.500, 165.000],
    ["M9", 268.500, 167.000],
    ["M9", 268.500, 203.000],
    ["M9", 268.500, 205.000],
    ["M9", 268.500, 207.000],
    ["M9", 268.500, 209.000],
    ["M9", 268.500, 211.000],
    ["M9", 268.500, 213.000],
    ["M9", 268.500, 215.000],
    ["M9", 268.500, 217.000],
    ["M9", 318.500, 153.000],
    ["M9", 318.500, 155.000],
    ["M9", 318.500, 157.000],
    ["M9", 318.500, 159.000],
    ["M9", 318.500, 161.000],
    ["M9", 318.500, 163.000],
    ["M9", 318.500, 165.000],
    ["M9", 318.500, 167.000],
    ["M9", 318.500, 203.000],
    ["M9", 318.500, 205.000],
    ["M9", 318.500, 207.000],
    ["M9", 318.500, 209.000],
    ["M9", 318.500, 211.000],
    ["M9", 318.500, 213.000],
    ["M9", 318.500, 215.000],
    ["M9", 318.500, 217.000],
    ["M9", 368.500, 153.000],
    ["M9", 368.500, 155.000],
    ["M9", 368.500, 157.000],
    ["M9", 368.500, 159.000],
    ["M9", 368.500, 161.000],
    ["M9", 368.500, 163.000],
    ["M9", 368.500, 165.000],
    ["M9", 368.500, 167.000],
    ["M9", 368.500, 203.000],
    ["M9", 368.500, 205.000],
    ["M9", 368.500, 207.000],
    ["M9", 368.500, 209.000],
    ["M9", 368.500, 211.000],
    ["M9", 368.500, 213.000],
    ["M9", 368.500, 215.000],
    ["M9", 368.500, 217.000],
    ["M9", 418.500, 153.000],
    ["M9", 418.500, 155.000],
    ["M9", 418.500, 157.000],
    ["M9", 418.500, 159.000],
    ["M9", 418.500, 161.000],
    ["M9", 418.500, 163.000],
    ["M9", 418.500, 165.000],
    ["M9", 418.500, 167.000],
    ["M9", 418.500, 203.000],
    ["M9", 418.500, 205.000],
    ["M9", 418.500, 207.000],
    ["M9", 418.500, 209.000],
    ["M9", 418.500, 211.000],
    ["M9", 418.500, 213.000],
    ["M9", 418.500, 215.000],
    ["M9", 418.500, 217.000],
]
sources.VSS = [
    ["M9", 31.000, 28.000],
    ["M9", 31.000, 30.000],
    ["M9", 31.000, 32.000],
    ["M9", 31.000, 34.000],
    ["M9", 31.000, 36.000],
    ["M9", 31.000, 38.000],
    ["M9", 31.000, 40.000],
    ["M9", 31.000, 42.000],
    ["M9", 31.000, 78.000],
    ["M9", 31.000, 80.000],
    ["M9", 31.000, 82.000],
    ["M9", 31.000, 84.000],
    ["M9", 31.000, 86.000],
    ["M9", 31.000, 88.000],
    ["M9", 31.000, 90.000],
    ["M9", 31.000, 92.000],
    ["M9", 31.000, 128.000],
    ["M9", 31.000, 130.000],
    ["M9", 31.000, 132.000],
    ["M9", 31.000, 134.000],
    ["M9", 31.000, 136.000],
    ["M9", 31.000, 138.000],
    ["M9", 31.000, 140.000],
    ["M9", 31.000, 142.000],
    ["M9", 31.000, 178.000],
    ["M9", 31.000, 180.000],
    ["M9", 31.000, 182.000],
    ["M9", 31.000, 184.000],
    ["M9", 31.000, 186.000],
    ["M9", 31.000, 188.000],
    ["M9", 31.000, 190.000],
    ["M9", 31.000, 192.000],
    ["M9", 81.000, 28.000],
    ["M9", 81.000, 30.000],
    ["M9", 81.000, 32.000],
    ["M9", 81.000, 34.000],
    ["M9", 81.000, 36.000],
    ["M9", 81.000, 38.000],
    ["M9", 81.000, 40.000],
    ["M9", 81.000, 42.000],
    ["M9", 81.000, 78.000],
    ["M9", 81.000, 80.000],
    ["M9", 81.000, 82.000],
    ["M9", 81.000, 84.000],
    ["M9", 81.000, 86.000],
    ["M9", 81.000, 88.000],
    ["M9", 81.000, 90.000],
    ["M9", 81.000, 92.000],
    ["M9", 81.000, 128.000],
    ["M9", 81.000, 130.000],
    ["M9", 81.000, 132.000],
    ["M9", 81.000, 134.000],
    ["M9", 81.000, 136.000],
    ["M9", 81.000, 138.000],
    ["M9", 81.000, 140.000],
    ["M9", 81.000, 142.000],
    ["M9", 81.000, 178.000],
    ["M9", 81.000, 180.000],
    ["M9", 81.000, 182.000],
    ["M9", 81.000, 184.000],
    ["M9", 81.000, 186.000],
    ["M9", 81.000, 188.000],
    ["M9", 81.000, 190.000],
    ["M9", 81.000, 192.000],
    ["M9", 131.000, 28.000],
    ["M9", 131.000, 30.000],
    ["M9", 131.000, 32.000],
    ["M9", 131.000, 34.000],
    ["M9", 131.000, 36.000],
    ["M9", 131.000, 38.000],
    ["M9", 131.000, 40.000],
    ["M9", 131.000, 42.000],
    ["M9", 131.000, 78.000],
    ["M9", 131.000, 80.000],
    ["M9", 131.000, 82.000],
    ["M9", 131.000, 84.000],
    ["M9", 131.000, 86.000],
    ["M9", 131.000, 88.000],
    ["M9", 131.000, 90.000],
    ["M9", 131.000, 92.000],
    ["M9", 131.000, 128.000],
    ["M9", 131.000, 130.000],
    ["M9", 131.000, 132.000],
    ["M9", 131.000, 134.000],
    ["M9", 131.000, 136.000],
    ["M9", 131.000, 138.000],
    ["M9", 131.000, 140.000],
    ["M9", 131.000, 142.000],
    ["M9", 131.000, 178.000],
    ["M9", 131.000, 180.000],
    ["M9", 131.000, 182.000],
    ["M9", 131.000, 184.000],
    ["M9", 131.000, 186.000],
    ["M9", 131.000, 188.000],
    ["M9", 131.000, 190.000],
    ["M9", 131.000, 192.000],
    ["M9", 181.000, 28.000],
    ["M9", 181.000, 30.000],
    ["M9", 181.000, 32.000],
    ["M9", 181.000, 34.000],
    ["M9", 181.000, 36.000],
    ["M9", 181.000, 38.000],
    ["M9", 181.000, 40.000],
    ["M9", 181.000, 42.000],
    ["M9", 181.000, 78.000],
    ["M9", 181.000, 80.000],
    ["M9", 181.000, 82.000],
    ["M9", 181.000, 84.000],
    ["M9", 181.000, 86.000],
    ["M9", 181.000, 88.000],
    ["M9", 181.000, 90.000],
    ["M9", 181.000, 92.000],
    ["M9", 181.000, 128.000],
    ["M9", 181.000, 130.000],
    ["M9", 181.000, 132.000],
    ["M9", 181.000, 134.000],
    ["M9", 181.000, 136.000],
    ["M9", 181.000, 138.000],
    ["M9", 181.000, 140.000],
    ["M9", 181.000, 142.000],
    ["M9", 181.000, 178.000],
    ["M9", 181.000, 180.000],
    ["M9", 181.000, 182.000],
    ["M9", 181.000, 184.000],
    ["M9", 181.000, 186.000],
    ["M9", 181.000, 188.000],
    ["M9", 181.000, 190.000],
    ["M9", 181.000, 192.000],
    ["M9", 231.000, 128.000],
    ["M9", 231.000, 130.000],
    ["M9", 231.000, 132.000],
    ["M9", 231.000, 134.000],
    ["M9", 231.000, 136.000],
    ["M9", 231.000, 138.000],
    ["M9", 231.000, 140.000],
    ["M9", 231.000, 142.000],
    ["M9", 231.000, 178.000],
    ["M9", 231.000, 180.000],
    ["M9", 231.000, 182.000],
    ["M9", 231.000, 184.000],
    ["M9", 231.000, 186.000],
    ["M9", 231.000, 188.000],
    ["M9", 231.000, 190.000],
    ["M9", 231.000, 192.000],
    ["M9", 281.000, 128.000],
    ["M9", 281.000, 130.000],
    ["M9", 281.000, 132.000],
    ["M9", 281.000, 134.000],
    ["M9", 281.000, 136.000],
    ["M9", 281.000, 138.000],
    ["M9", 281.000, 140.000],
    ["M9", 281.000, 142.000],
    ["M9", 281.000, 178.000],
    ["M9", 281.000, 180.000],
    ["M9", 281.000, 182.000],
    ["M9", 281.000, 184.000],
    ["M9", 281.000, 186.000],
    ["M9", 281.000, 188.000],
    ["M9", 281.000, 190.000],
    ["M9", 281.000, 192.000],
    ["M9", 331.000, 128.000],
    ["M9", 331.000, 130.000],
    ["M9", 331.000, 132.000],
    ["M9", 331.000, 134.000],
    ["M9", 331.000, 136.000],
    ["M9", 331.000, 138.000],
    ["M9", 331.000, 140.000],
    ["M9", 331.000, 142.000],
    ["M9", 331.000, 178.000],
    ["M9", 331.000, 180.000],
    ["M9", 331.000, 182.000],
    ["M9", 331.000, 184.000],
    ["M9", 331.000, 186.000],
    ["M9", 331.000, 188.000],
    ["M9", 331.000, 190.000],
    ["M9", 331.000, 192.000],
    ["M9", 381.000, 128.000],
    ["M9", 381.000, 130.000],
    ["M9", 381.000, 132.000],
    ["M9", 381.000, 134.000],
    ["M9", 381.000, 136.000],
    ["M9", 381.000, 138.000],
    ["M9", 381.000, 140.000],
    ["M9", 381.000, 142.000],
    ["M9", 381.000, 178.000],
    ["M9", 381.000, 180.000],
    ["M9", 381.000, 182.000],
    ["M9", 381.000, 184.000],
    ["M9", 381.000, 186.000],
    ["M9", 381.000, 188.000],
    ["M9", 381.000, 190.000],
    ["M9", 381.000, 192.000],
    ["M9", 431.000, 128.000],
    ["M9", 431.000, 130.000],
    ["M9", 431.000, 132.000],
    ["M9", 431.000, 134.000],
    ["M9", 431.000, 136.000],
    ["M9", 431.000, 138.000],
    ["M9", 431.000, 140.000],
    ["M9", 431.000, 142.000],
    ["M9", 431.000, 178.000],
    ["M9", 431.000, 180.000],
    ["M9", 431.000, 182.000],
    ["M9", 431.000, 184.000],
    ["M9", 431.000, 186.000],
    ["M9", 431.000, 188.000],
    ["M9", 431.000, 190.000],
    ["M9", 431.000, 192.000],
]

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------
# With no mutant on, the bench's config run hangs in its slot remap section
# when the dispatcher is simulated from its flattened reading, and passes on
# its source. A lockstep simulation of that reading against the source, with
# random inputs at either clock edge, found no difference, so the cause lies
# in how the flattened top is scheduled and is still open.
[[mutants.keep]]
module = "sie_dispatcher"
reason = "its flattened reading hangs the config run that its source passes; the cause is open, so it is simulated as written"
