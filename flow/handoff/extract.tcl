# ==========================================================================
# extract.tcl: routed parasitics of a level at each corner
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(HANDOFF)/$design
file mkdir $out_dir

# The database carries the cut resistances in ohms. The platform's wire
# values are not sourced, because with no Liberty loaded their via values
# would be taken as ohms too and leave the vias a thousandth of their
# resistance.
read_db $results/final.odb

# The platform gives one set of extraction rules with a single model, so
# the slow and the fast SPEF hold the same parasitics under their own names.
# Rules with one model for each corner would need a process corner each.
set rules $platform/rcx_patterns.rules
set channel [open $rules r]
set models [regexp -all -line {^DensityModel\s+\d+\s*$} [read $channel]]
close $channel
if {$models != 1} {
    error "extract.tcl: $rules holds $models models, one was expected"
}

extract_parasitics -ext_model_file $rules
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $out_dir/${design}_$corner.spef
    puts "extract: $out_dir/${design}_$corner.spef"
}
