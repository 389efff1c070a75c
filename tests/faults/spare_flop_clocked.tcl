# ==========================================================================
# spare_flop_clocked.tcl: deliberate test bug, a spare flop on the core clock
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# The tie net is dont_touch, which the edit lifts first
[$block findNet spare_09_low] setDoNotTouch 0
set pin [[$block findInst spare_09_flop0] findITerm CLK]
$pin disconnect
$pin connect [[$block findBTerm clk_core] getNet]
puts "planted: spare_09_flop0/CLK on clk_core"
write_def $::env(PLANT_OUTPUT)
