# ==========================================================================
# check.tcl: hand-off views read afresh, one mode and corner
# ==========================================================================

# Only the hand-off folder and the kit are read. A hardened block below
# this level is its LEF and Liberty, never its netlist. One corner a
# session, since several corners in one session mix their delays.
source [file join [file dirname [info script]] kit.tcl]
set design $::env(DESIGN)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF)/$design

read_views_lef
read_views_liberty $corner
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$corner.spef
read_sdc $folder/${design}_$mode.sdc

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------
# A driver without parasitics counts unless nothing loads its net, as on
# an adder's unused carry output, which may have no net at all.
proc loaded {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![loaded $pin]} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "check.tcl: no annotation report"
}

check_setup -verbose

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "handoff_check %s %s %s: setup %.1f ps, hold %.1f ps, %d loaded drivers unannotated, %d unloaded" \
    $design $mode $corner $setup $hold [llength $missing] $unloaded]

if {[llength $missing]} {
    error "check.tcl: loaded drivers without parasitics: [lrange $missing 0 4]"
}
if {$setup < 0 || $hold < 0} {
    error "check.tcl: negative slack"
}
