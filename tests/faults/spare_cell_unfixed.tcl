# ==========================================================================
# spare_cell_unfixed.tcl: deliberate test bug, one spare gate left unfixed
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

[$block findInst spare_04_nand0] setPlacementStatus PLACED
puts "planted: spare_04_nand0 placed, not fixed"
write_def $::env(PLANT_OUTPUT)
