# ==========================================================================
# spare_input_retied.tcl: deliberate test bug, a spare input on another cluster's tie
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# The spares and their ties are dont_touch, which the edit lifts first
[$block findInst spare_05_nand0] setDoNotTouch 0
[$block findNet spare_05_low] setDoNotTouch 0
[$block findNet spare_06_low] setDoNotTouch 0
set pin [[$block findInst spare_05_nand0] findITerm A]
$pin disconnect
$pin connect [$block findNet spare_06_low]
puts "planted: spare_05_nand0/A on spare_06_low"
write_def $::env(PLANT_OUTPUT)
