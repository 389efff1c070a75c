# ==========================================================================
# abstract.tcl: lane LEF and one corner's Liberty from its placed database
# ==========================================================================

# One session a corner: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
source [file join [file dirname [info script]] .. common stage.tcl]
set corner   $::env(CORNER)
set lane_db  $::env(VIEW_DB)
set lane_sdc $::env(VIEW_SDC)
set out_dir  $results/lane
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Standard cells at the corner, in the releases that the platform names;
# the staging memories have one view
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt $::env(VT_LIST) {
    dict for {group release} $releases {
        set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        read_liberty [lindex [glob $file $file.gz] 0]
    }
}
set channel [open $::env(MACRO_LIST) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3 && [lindex $line 0] eq "fakeram7_64x256"} {
        read_liberty [lindex $line 2]
    }
}
close $channel

read_db $lane_db
read_sdc $lane_sdc
source $platform/setRC.tcl

# The placed lane has an ideal clock, whose pin would load the top's tree
# with every flop and give no insertion delay. A tree built in this session
# only, on M5 wire values, stands in until the routed lane's views exist.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name sie_lane_$corner -cell_name sie_lane $out_dir/sie_lane_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/sie_lane.lef
}
