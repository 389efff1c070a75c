# ==========================================================================
# check_spares.tcl: spare clusters of a level's final database
# ==========================================================================

# Every stage after the spares' own must leave them as placed: no resized,
# moved, swapped or removed spare and no buffer on a tie net. SPARE_LEVEL
# is lane or top; CHECK_INPUT names the database, and CHECK_SPARES_USED an
# ECO's table of used spares.
source [file join [file dirname [info script]] stage.tcl]
set level $::env(SPARE_LEVEL)
source [file join [file dirname [info script]] .. $level settings.tcl]
source $common_dir/scan.tcl
source $common_dir/clock_gates.tcl
source $common_dir/spares.tcl

uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(CHECK_INPUT)
puts "check_spares: $::env(CHECK_INPUT)"

set failures 0
proc verdict {name ok text} {
    puts [format "%-12s %-5s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
if {$level eq "lane"} {
    check_spares [lane_spare_regions] $macro_halo [memory_gate_keepouts $macro_halo $memory_gate_limit] 0 \
        $spare_reach [list $clock_port] $scan_in_ports 0 $spares_used
} else {
    set scan_ins [concat {*}[lmap {clock ports} $scan_domains {lindex $ports 0}]]
    check_spares [top_spare_regions] $memory_halo [memory_gate_keepouts $memory_halo $memory_gate_limit] \
        $spare_count_slack $spare_reach {clk_core clk_fab} $scan_ins 0 $spares_used
}

if {$failures} {
    puts "check_spares: $failures failed"
    exit 1
}
puts "check_spares: all passed"
