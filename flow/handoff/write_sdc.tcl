# ==========================================================================
# write_sdc.tcl: self-contained constraints of one mode
# ==========================================================================

# The mode's constraints source the port budget procedures of the sign-off
# installation, which count each budget from the register nearest the mean
# clock arrival. They are read on the routed level with both corners loaded,
# so that the register chosen lies near the mean at each, and written back
# with that reference pin.
source [file join [file dirname [info script]] kit.tcl]
set design   $::env(DESIGN)
set corners  $::env(HANDOFF_CORNERS)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output   $::env(HANDOFF_SDC)
set folder   $::env(HANDOFF)/$design

read_views_lef
define_corners {*}$corners
foreach corner $corners {
    read_views_liberty $corner [list -corner $corner]
}
read_def $folder/$design.def
foreach corner $corners {
    read_spef -corner $corner $folder/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $output.tmp

# --------------------------------------------------------------------------
# The written file stands alone
# --------------------------------------------------------------------------
set channel [open $output.tmp r]
set text [read $channel]
close $channel
if {[regexp -line {^.*/opt/signoff.*$|^\s*source\s.*$} $text line]} {
    error "write_sdc.tcl: $output still refers outside itself: $line"
}
set references [regexp -all -- {-reference_pin} $text]
if {!$references} {
    error "write_sdc.tcl: no port budget of $mode_sdc has a reference pin"
}

set channel [open $output w]
puts $channel "# [file tail $output]: $mode_sdc as read on the routed $design"
puts $channel "# Clocks are propagated, and port delays count from the reference pins."
puts -nonewline $channel $text
close $channel
file delete $output.tmp
puts "write_sdc: $output, $references budgets against a reference pin"
