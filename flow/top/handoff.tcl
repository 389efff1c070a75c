# ==========================================================================
# handoff.tcl: top LEF and one corner's Liberty
# ==========================================================================

# One session a corner, from constraints without input drivers, as for the
# lane's views. The macro list of this session names the lane's view of the
# same corner.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
set corner $::env(CORNER)
set views_sdc $::env(VIEWS_SDC)
set level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : $design}]
set out_dir $results/views
file mkdir $out_dir

read_corner_libraries [list $corner]
read_db $results/final.odb
source $platform/setRC.tcl

# Extracted wires reach the timer only through a SPEF file. Without it the
# views would carry no wire delay at all.
extract_for_timing $out_dir/sie_top_$corner.spef
file delete $out_dir/sie_top_$corner.spef
follow_tree $views_sdc

# The Liberty cell takes the level's name, as the rectangle's must differ
# from the L's. The LEF's macro keeps the database's, sie_top, and the
# hand-off folder renames it.
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/sie_top.lef
}
