# ==========================================================================
# spare_flop_in_chain.tcl: a spare flop spliced into a lane chain
# ==========================================================================

# The spare takes the net that feeds the first scan flop's SI on chain 1,
# and its QN drives that SI in turn. The tie net's dont_touch is lifted
# for the edit, as an ECO would.
source flow/common/stage.tcl
source $common_dir/scan.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

set spare [$block findInst spare_03_flop0]
set first [lindex [trace_scan_chain {scan_in[1]} {scan_out[1]}] 0]
set scan_input [$first findITerm SI]
[$block findNet spare_03_low] setDoNotTouch 0
set data [$spare findITerm D]
$data disconnect
$data connect [$scan_input getNet]
set spliced [odb::dbNet_create $block spare_03_flop0_planted]
$scan_input disconnect
$scan_input connect $spliced
[$spare findITerm QN] connect $spliced
puts "planted: spare_03_flop0 ahead of [plain_name $first]/SI on chain 1"
write_def $::env(PLANT_OUTPUT)
