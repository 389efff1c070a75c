# ==========================================================================
# spare_output_loaded.tcl: deliberate test bug, a spare output that drives a pin
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# The spares and their ties are dont_touch, which the edit lifts first
foreach name {spare_07_inv0 spare_07_inv1} { [$block findInst $name] setDoNotTouch 0 }
[$block findNet spare_07_low] setDoNotTouch 0
set net [odb::dbNet_create $block spare_fault_y]
[[$block findInst spare_07_inv0] findITerm Y] connect $net
set pin [[$block findInst spare_07_inv1] findITerm A]
$pin disconnect
$pin connect $net
puts "planted: spare_07_inv0/Y drives spare_07_inv1/A"
write_def $::env(PLANT_OUTPUT)
