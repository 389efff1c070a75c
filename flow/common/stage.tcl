# ==========================================================================
# stage.tcl: open and save a layout stage
# ==========================================================================

set common_dir [file dirname [file normalize [info script]]]
set results    $::env(RESULTS)
set design     $::env(DESIGN)

# Views, the previous stage's database, constraints and wire values
proc open_stage {previous sdc} {
    uplevel #0 [list source $::common_dir/views.tcl]
    read_db $::results/$previous.odb
    read_constraints $sdc
    source $::platform/setRC.tcl
}

# A constraint that matches nothing stops the stage
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages unmatched]} {
        error "$sdc: $unmatched"
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "stage $name saved"
}
