# ==========================================================================
# spare_cluster_missing.tcl: one lane cluster removed
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# The dont_touch marks are lifted first, as an ECO would
set tie_net [$block findNet spare_05_low]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match spare_05_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $tie_net
puts "planted: cluster spare_05 removed"
write_def $::env(PLANT_OUTPUT)
