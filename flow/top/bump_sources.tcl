# ==========================================================================
# bump_sources.tcl: IR sources of the sign-off configuration from the bumps
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set read_timing 0
source $common_dir/views.tcl
read_db $results/final.odb
set config $::env(SOURCES_CONFIG)

# --------------------------------------------------------------------------
# Bump arrays over the final grid's M9 straps
# --------------------------------------------------------------------------
set bumps {}
set sources {}
dict for {net array} [bump_arrays [supply_straps [ord::get_db_block]]] {
    set points [lmap point [dict get $array points] {format {["%s", %.3f, %.3f]} {*}$point}]
    dict set bumps $net [dict get $array bumps]
    dict set sources $net $points
    puts [format "bump_sources: %s %d bumps from %.3f %.3f, %d source points" \
        $net [dict get $array bumps] {*}[dict get $array origin] [llength $points]]
}

# --------------------------------------------------------------------------
# The configuration's [power] table
# --------------------------------------------------------------------------
# The table is written without blank lines, so it runs from its header to
# the first blank line; what stands around it is kept.
set channel [open $config r]
set text [read $channel]
close $channel
set table "\[power\]\n"
dict for {net points} $sources {
    append table "sources.$net = \[\n    [join $points ",\n    "],\n\]\n"
}
set start [string first "\n\[power\]\n" $text]
if {$start >= 0} {
    set end [string first "\n\n" $text $start+1]
    set after [expr {$end >= 0 ? [string range $text $end+1 end] : ""}]
    set text "[string range $text 0 $start]$table$after"
} else {
    append text "\n$table"
}
set channel [open $config.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $config.tmp $config
puts "bump_sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps written to $config"
