# ==========================================================================
# sie_top_rect.toml: sign-off configuration of the rectangle top
# ==========================================================================

include = "signoff/sie_top_rect.limits.toml"
design  = "designs/sie_top.json"

[files]
synth = "build/sie_top/synth/sie_top.v"
def   = "build/sie_top_rect/final.def"
gds   = "build/sie_top_rect/final.gds"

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
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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

# Planted faults: the epoch number in error reports, one for each rule
[[fault]]
patch = "tests/faults/epoch_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/epoch_bits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/epoch_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/long_flush_epoch_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_id_old_value.patch"
fails = "bench"

# Planted fault: the result slice's valid without the port's reset term
[[fault]]
patch = "tests/faults/result_slice_valid_ungated.patch"
fails = "bench"

# --------------------------------------------------------------------------
# Power: the bumps over the M9 straps
# --------------------------------------------------------------------------
# The sources are written by flow/top/bump_sources.tcl from the bump array
# (make top-power-sources): points on each pad's M9 strap of its own rail.

[power]
sources.VDD = [
    ["M9", 28.000, 15.000],
    ["M9", 28.000, 17.000],
    ["M9", 28.000, 19.000],
    ["M9", 28.000, 21.000],
    ["M9", 28.000, 23.000],
    ["M9", 28.000, 25.000],
    ["M9", 28.000, 27.000],
    ["M9", 28.000, 29.000],
    ["M9", 28.000, 65.000],
    ["M9", 28.000, 67.000],
    ["M9", 28.000, 69.000],
    ["M9", 28.000, 71.000],
    ["M9", 28.000, 73.000],
    ["M9", 28.000, 75.000],
    ["M9", 28.000, 77.000],
    ["M9", 28.000, 79.000],
    ["M9", 28.000, 115.000],
    ["M9", 28.000, 117.000],
    ["M9", 28.000, 119.000],
    ["M9", 28.000, 121.000],
    ["M9", 28.000, 123.000],
    ["M9", 28.000, 125.000],
    ["M9", 28.000, 127.000],
    ["M9", 28.000, 129.000],
    ["M9", 28.000, 165.000],
    ["M9", 28.000, 167.000],
    ["M9", 28.000, 169.000],
    ["M9", 28.000, 171.000],
    ["M9", 28.000, 173.000],
    ["M9", 28.000, 175.000],
    ["M9", 28.000, 177.000],
    ["M9", 28.000, 179.000],
    ["M9", 28.000, 215.000],
    ["M9", 28.000, 217.000],
    ["M9", 28.000, 219.000],
    ["M9", 28.000, 221.000],
    ["M9", 28.000, 223.000],
    ["M9", 28.000, 225.000],
    ["M9", 28.000, 227.000],
    ["M9", 28.000, 229.000],
    ["M9", 28.000, 265.000],
    ["M9", 28.000, 267.000],
    ["M9", 28.000, 269.000],
    ["M9", 28.000, 271.000],
    ["M9", 28.000, 273.000],
    ["M9", 28.000, 275.000],
    ["M9", 28.000, 277.000],
    ["M9", 28.000, 279.000],
    ["M9", 28.000, 315.000],
    ["M9", 28.000, 317.000],
    ["M9", 28.000, 319.000],
    ["M9", 28.000, 321.000],
    ["M9", 28.000, 323.000],
    ["M9", 28.000, 325.000],
    ["M9", 28.000, 327.000],
    ["M9", 28.000, 329.000],
    ["M9", 78.000, 15.000],
    ["M9", 78.000, 17.000],
    ["M9", 78.000, 19.000],
    ["M9", 78.000, 21.000],
    ["M9", 78.000, 23.000],
    ["M9", 78.000, 25.000],
    ["M9", 78.000, 27.000],
    ["M9", 78.000, 29.000],
    ["M9", 78.000, 65.000],
    ["M9", 78.000, 67.000],
    ["M9", 78.000, 69.000],
    ["M9", 78.000, 71.000],
    ["M9", 78.000, 73.000],
    ["M9", 78.000, 75.000],
    ["M9", 78.000, 77.000],
    ["M9", 78.000, 79.000],
    ["M9", 78.000, 115.000],
    ["M9", 78.000, 117.000],
    ["M9", 78.000, 119.000],
    ["M9", 78.000, 121.000],
    ["M9", 78.000, 123.000],
    ["M9", 78.000, 125.000],
    ["M9", 78.000, 127.000],
    ["M9", 78.000, 129.000],
    ["M9", 78.000, 165.000],
    ["M9", 78.000, 167.000],
    ["M9", 78.000, 169.000],
    ["M9", 78.000, 171.000],
    ["M9", 78.000, 173.000],
    ["M9", 78.000, 175.000],
    ["M9", 78.000, 177.000],
    ["M9", 78.000, 179.000],
    ["M9", 78.000, 215.000],
    ["M9", 78.000, 217.000],
    ["M9", 78.000, 219.000],
    ["M9", 78.000, 221.000],
    ["M9", 78.000, 223.000],
    ["M9", 78.000, 225.000],
    ["M9", 78.000, 227.000],
    ["M9", 78.000, 229.000],
    ["M9", 78.000, 265.000],
    ["M9", 78.000, 267.000],
    ["M9", 78.000, 269.000],
    ["M9", 78.000, 271.000],
    ["M9", 78.000, 273.000],
    ["M9", 78.000, 275.000],
    ["M9", 78.000, 277.000],
    ["M9", 78.000, 279.000],
    ["M9", 78.000, 315.000],
    ["M9", 78.000, 317.000],
    ["M9", 78.000, 319.000],
    ["M9", 78.000, 321.000],
    ["M9", 78.000, 323.000],
    ["M9", 78.000, 325.000],
    ["M9", 78.000, 327.000],
    ["M9", 78.000, 329.000],
    ["M9", 128.000, 15.000],
    ["M9", 128.000, 17.000],
    ["M9", 128.000, 19.000],
    ["M9", 128.000, 21.000],
    ["M9", 128.000, 23.000],
    ["M9", 128.000, 25.000],
    ["M9", 128.000, 27.000],
    ["M9", 128.000, 29.000],
    ["M9", 128.000, 65.000],
    ["M9", 128.000, 67.000],
    ["M9", 128.000, 69.000],
    ["M9", 128.000, 71.000],
    ["M9", 128.000, 73.000],
    ["M9", 128.000, 75.000],
    ["M9", 128.000, 77.000],
    ["M9", 128.000, 79.000],
    ["M9", 128.000, 115.000],
    ["M9", 128.000, 117.000],
    ["M9", 128.000, 119.000],
    ["M9", 128.000, 121.000],
    ["M9", 128.000, 123.000],
    ["M9", 128.000, 125.000],
    ["M9", 128.000, 127.000],
    ["M9", 128.000, 129.000],
    ["M9", 128.000, 165.000],
    ["M9", 128.000, 167.000],
    ["M9", 128.000, 169.000],
    ["M9", 128.000, 171.000],
    ["M9", 128.000, 173.000],
    ["M9", 128.000, 175.000],
    ["M9", 128.000, 177.000],
    ["M9", 128.000, 179.000],
    ["M9", 128.000, 215.000],
    ["M9", 128.000, 217.000],
    ["M9", 128.000, 219.000],
    ["M9", 128.000, 221.000],
    ["M9", 128.000, 223.000],
    ["M9", 128.000, 225.000],
    ["M9", 128.000, 227.000],
    ["M9", 128.000, 229.000],
    ["M9", 128.000, 265.000],
    ["M9", 128.000, 267.000],
    ["M9", 128.000, 269.000],
    ["M9", 128.000, 271.000],
    ["M9", 128.000, 273.000],
    ["M9", 128.000, 275.000],
    ["M9", 128.000, 277.000],
    ["M9", 128.000, 279.000],
    ["M9", 128.000, 315.000],
    ["M9", 128.000, 317.000],
    ["M9", 128.000, 319.000],
    ["M9", 128.000, 321.000],
    ["M9", 128.000, 323.000],
    ["M9", 128.000, 325.000],
    ["M9", 128.000, 327.000],
    ["M9", 128.000, 329.000],
    ["M9", 178.000, 15.000],
    ["M9", 178.000, 17.000],
    ["M9", 178.000, 19.000],
    ["M9", 178.000, 21.000],
    ["M9", 178.000, 23.000],
    ["M9", 178.000, 25.000],
    ["M9", 178.000, 27.000],
    ["M9", 178.000, 29.000],
    ["M9", 178.000, 65.000],
    ["M9", 178.000, 67.000],
    ["M9", 178.000, 69.000],
    ["M9", 178.000, 71.000],
    ["M9", 178.000, 73.000],
    ["M9", 178.000, 75.000],
    ["M9", 178.000, 77.000],
    ["M9", 178.000, 79.000],
    ["M9", 178.000, 115.000],
    ["M9", 178.000, 117.000],
    ["M9", 178.000, 119.000],
    ["M9", 178.000, 121.000],
    ["M9", 178.000, 123.000],
    ["M9", 178.000, 125.000],
    ["M9", 178.000, 127.000],
    ["M9", 178.000, 129.000],
    ["M9", 178.000, 165.000],
    ["M9", 178.000, 167.000],
    ["M9", 178.000, 169.000],
    ["M9", 178.000, 171.000],
    ["M9", 178.000, 173.000],
    ["M9", 178.000, 175.000],
    ["M9", 178.000, 177.000],
    ["M9", 178.000, 179.000],
    ["M9", 178.000, 215.000],
    ["M9", 178.000, 217.000],
    ["M9", 178.000, 219.000],
    ["M9", 178.000, 221.000],
    ["M9", 178.000, 223.000],
    ["M9", 178.000, 225.000],
    ["M9", 178.000, 227.000],
    ["M9", 178.000, 229.000],
    ["M9", 178.000, 265.000],
    ["M9", 178.000, 267.000],
    ["M9", 178.000, 269.000],
    ["M9", 178.000, 271.000],
    ["M9", 178.000, 273.000],
    ["M9", 178.000, 275.000],
    ["M9", 178.000, 277.000],
    ["M9", 178.000, 279.000],
    ["M9", 178.000, 315.000],
    ["M9", 178.000, 317.000],
    ["M9", 178.000, 319.000],
    ["M9", 178.000, 321.000],
    ["M9", 178.000, 323.000],
    ["M9", 178.000, 325.000],
    ["M9", 178.000, 327.000],
    ["M9", 178.000, 329.000],
]
sources.VSS = [
    ["M9", 23.000, 40.000],
    ["M9", 23.000, 42.000],
    ["M9", 23.000, 44.000],
    ["M9", 23.000, 46.000],
    ["M9", 23.000, 48.000],
    ["M9", 23.000, 50.000],
    ["M9", 23.000, 52.000],
    ["M9", 23.000, 54.000],
    ["M9", 23.000, 90.000],
    ["M9", 23.000, 92.000],
    ["M9", 23.000, 94.000],
    ["M9", 23.000, 96.000],
    ["M9", 23.000, 98.000],
    ["M9", 23.000, 100.000],
    ["M9", 23.000, 102.000],
    ["M9", 23.000, 104.000],
    ["M9", 23.000, 140.000],
    ["M9", 23.000, 142.000],
    ["M9", 23.000, 144.000],
    ["M9", 23.000, 146.000],
    ["M9", 23.000, 148.000],
    ["M9", 23.000, 150.000],
    ["M9", 23.000, 152.000],
    ["M9", 23.000, 154.000],
    ["M9", 23.000, 190.000],
    ["M9", 23.000, 192.000],
    ["M9", 23.000, 194.000],
    ["M9", 23.000, 196.000],
    ["M9", 23.000, 198.000],
    ["M9", 23.000, 200.000],
    ["M9", 23.000, 202.000],
    ["M9", 23.000, 204.000],
    ["M9", 23.000, 240.000],
    ["M9", 23.000, 242.000],
    ["M9", 23.000, 244.000],
    ["M9", 23.000, 246.000],
    ["M9", 23.000, 248.000],
    ["M9", 23.000, 250.000],
    ["M9", 23.000, 252.000],
    ["M9", 23.000, 254.000],
    ["M9", 23.000, 290.000],
    ["M9", 23.000, 292.000],
    ["M9", 23.000, 294.000],
    ["M9", 23.000, 296.000],
    ["M9", 23.000, 298.000],
    ["M9", 23.000, 300.000],
    ["M9", 23.000, 302.000],
    ["M9", 23.000, 304.000],
    ["M9", 23.000, 340.000],
    ["M9", 23.000, 342.000],
    ["M9", 23.000, 344.000],
    ["M9", 23.000, 346.000],
    ["M9", 23.000, 348.000],
    ["M9", 23.000, 350.000],
    ["M9", 23.000, 352.000],
    ["M9", 23.000, 354.000],
    ["M9", 73.000, 40.000],
    ["M9", 73.000, 42.000],
    ["M9", 73.000, 44.000],
    ["M9", 73.000, 46.000],
    ["M9", 73.000, 48.000],
    ["M9", 73.000, 50.000],
    ["M9", 73.000, 52.000],
    ["M9", 73.000, 54.000],
    ["M9", 73.000, 90.000],
    ["M9", 73.000, 92.000],
    ["M9", 73.000, 94.000],
    ["M9", 73.000, 96.000],
    ["M9", 73.000, 98.000],
    ["M9", 73.000, 100.000],
    ["M9", 73.000, 102.000],
    ["M9", 73.000, 104.000],
    ["M9", 73.000, 140.000],
    ["M9", 73.000, 142.000],
    ["M9", 73.000, 144.000],
    ["M9", 73.000, 146.000],
    ["M9", 73.000, 148.000],
    ["M9", 73.000, 150.000],
    ["M9", 73.000, 152.000],
    ["M9", 73.000, 154.000],
    ["M9", 73.000, 190.000],
    ["M9", 73.000, 192.000],
    ["M9", 73.000, 194.000],
    ["M9", 73.000, 196.000],
    ["M9", 73.000, 198.000],
    ["M9", 73.000, 200.000],
    ["M9", 73.000, 202.000],
    ["M9", 73.000, 204.000],
    ["M9", 73.000, 240.000],
    ["M9", 73.000, 242.000],
    ["M9", 73.000, 244.000],
    ["M9", 73.000, 246.000],
    ["M9", 73.000, 248.000],
    ["M9", 73.000, 250.000],
    ["M9", 73.000, 252.000],
    ["M9", 73.000, 254.000],
    ["M9", 73.000, 290.000],
    ["M9", 73.000, 292.000],
    ["M9", 73.000, 294.000],
    ["M9", 73.000, 296.000],
    ["M9", 73.000, 298.000],
    ["M9", 73.000, 300.000],
    ["M9", 73.000, 302.000],
    ["M9", 73.000, 304.000],
    ["M9", 73.000, 340.000],
    ["M9", 73.000, 342.000],
    ["M9", 73.000, 344.000],
    ["M9", 73.000, 346.000],
    ["M9", 73.000, 348.000],
    ["M9", 73.000, 350.000],
    ["M9", 73.000, 352.000],
    ["M9", 73.000, 354.000],
    ["M9", 123.000, 40.000],
    ["M9", 123.000, 42.000],
    ["M9", 123.000, 44.000],
    ["M9", 123.000, 46.000],
    ["M9", 123.000, 48.000],
    ["M9", 123.000, 50.000],
    ["M9", 123.000, 52.000],
    ["M9", 123.000, 54.000],
    ["M9", 123.000, 90.000],
    ["M9", 123.000, 92.000],
    ["M9", 123.000, 94.000],
    ["M9", 123.000, 96.000],
    ["M9", 123.000, 98.000],
    ["M9", 123.000, 100.000],
    ["M9", 123.000, 102.000],
    ["M9", 123.000, 104.000],
    ["M9", 123.000, 140.000],
    ["M9", 123.000, 142.000],
    ["M9", 123.000, 144.000],
    ["M9", 123.000, 146.000],
    ["M9", 123.000, 148.000],
    ["M9", 123.000, 150.000],
    ["M9", 123.000, 152.000],
    ["M9", 123.000, 154.000],
    ["M9", 123.000, 190.000],
    ["M9", 123.000, 192.000],
    ["M9", 123.000, 194.000],
    ["M9", 123.000, 196.000],
    ["M9", 123.000, 198.000],
    ["M9", 123.000, 200.000],
    ["M9", 123.000, 202.000],
    ["M9", 123.000, 204.000],
    ["M9", 123.000, 240.000],
    ["M9", 123.000, 242.000],
    ["M9", 123.000, 244.000],
    ["M9", 123.000, 246.000],
    ["M9", 123.000, 248.000],
    ["M9", 123.000, 250.000],
    ["M9", 123.000, 252.000],
    ["M9", 123.000, 254.000],
    ["M9", 123.000, 290.000],
    ["M9", 123.000, 292.000],
    ["M9", 123.000, 294.000],
    ["M9", 123.000, 296.000],
    ["M9", 123.000, 298.000],
    ["M9", 123.000, 300.000],
    ["M9", 123.000, 302.000],
    ["M9", 123.000, 304.000],
    ["M9", 123.000, 340.000],
    ["M9", 123.000, 342.000],
    ["M9", 123.000, 344.000],
    ["M9", 123.000, 346.000],
    ["M9", 123.000, 348.000],
    ["M9", 123.000, 350.000],
    ["M9", 123.000, 352.000],
    ["M9", 123.000, 354.000],
    ["M9", 173.000, 40.000],
    ["M9", 173.000, 42.000],
    ["M9", 173.000, 44.000],
    ["M9", 173.000, 46.000],
    ["M9", 173.000, 48.000],
    ["M9", 173.000, 50.000],
    ["M9", 173.000, 52.000],
    ["M9", 173.000, 54.000],
    ["M9", 173.000, 90.000],
    ["M9", 173.000, 92.000],
    ["M9", 173.000, 94.000],
    ["M9", 173.000, 96.000],
    ["M9", 173.000, 98.000],
    ["M9", 173.000, 100.000],
    ["M9", 173.000, 102.000],
    ["M9", 173.000, 104.000],
    ["M9", 173.000, 140.000],
    ["M9", 173.000, 142.000],
    ["M9", 173.000, 144.000],
    ["M9", 173.000, 146.000],
    ["M9", 173.000, 148.000],
    ["M9", 173.000, 150.000],
    ["M9", 173.000, 152.000],
    ["M9", 173.000, 154.000],
    ["M9", 173.000, 190.000],
    ["M9", 173.000, 192.000],
    ["M9", 173.000, 194.000],
    ["M9", 173.000, 196.000],
    ["M9", 173.000, 198.000],
    ["M9", 173.000, 200.000],
    ["M9", 173.000, 202.000],
    ["M9", 173.000, 204.000],
    ["M9", 173.000, 240.000],
    ["M9", 173.000, 242.000],
    ["M9", 173.000, 244.000],
    ["M9", 173.000, 246.000],
    ["M9", 173.000, 248.000],
    ["M9", 173.000, 250.000],
    ["M9", 173.000, 252.000],
    ["M9", 173.000, 254.000],
    ["M9", 173.000, 290.000],
    ["M9", 173.000, 292.000],
    ["M9", 173.000, 294.000],
    ["M9", 173.000, 296.000],
    ["M9", 173.000, 298.000],
    ["M9", 173.000, 300.000],
    ["M9", 173.000, 302.000],
    ["M9", 173.000, 304.000],
    ["M9", 173.000, 340.000],
    ["M9", 173.000, 342.000],
    ["M9", 173.000, 344.000],
    ["M9", 173.000, 346.000],
    ["M9", 173.000, 348.000],
    ["M9", 173.000, 350.000],
    ["M9", 173.000, 352.000],
    ["M9", 173.000, 354.000],
]
