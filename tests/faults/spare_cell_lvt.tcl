# ==========================================================================
# spare_cell_lvt.tcl: deliberate test bug, one spare swapped to LVT
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# The spares are dont_touch, which the edit lifts first
[$block findInst spare_08_inv0] setDoNotTouch 0
[$block findInst spare_08_inv0] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
puts "planted: spare_08_inv0 as INVx2_ASAP7_75t_L"
write_def $::env(PLANT_OUTPUT)
