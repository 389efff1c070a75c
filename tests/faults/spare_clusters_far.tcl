# ==========================================================================
# spare_clusters_far.tcl: deliberate test bug, the south half's clusters removed
# ==========================================================================

source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

# Clusters 00 to 09 across the lower merge region and 16 to 19 under the
# columns go, so that the south edge's registers lie far from any cluster
set removed 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(0[0-9]|1[6-9])_} [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "planted: $removed spare cells of clusters 00 to 09 and 16 to 19 removed"
write_def $::env(PLANT_OUTPUT)
