# ==========================================================================
# spare_cluster_moved.tcl: one lane cluster moved two rows up
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]
set rise [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

foreach inst [$block getInsts] {
    if {[string match spare_11_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $rise}]
        $inst setPlacementStatus FIRM
    }
}
puts "planted: cluster spare_11 moved two rows up"
write_def $::env(PLANT_OUTPUT)
