# ==========================================================================
# abstract.tcl: lane LEF and one corner's Liberty from the final database
# ==========================================================================

# One session a corner: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top. The
# constraints carry no input driver, which would count into every arc.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
set corner $::env(CORNER)
set views_sdc $::env(VIEWS_SDC)
set out_dir $results/views
file mkdir $out_dir

read_corner_libraries [list $corner]
read_db $results/final.odb
source $platform/setRC.tcl
read_spef $results/final.spef
follow_tree $views_sdc

write_timing_model -library_name sie_lane_$corner -cell_name sie_lane $out_dir/sie_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/sie_lane.lef
}
