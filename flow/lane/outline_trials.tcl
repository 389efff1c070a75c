# ==========================================================================
# outline_trials.tcl: table of the lane's outline or seed trials
# ==========================================================================

# TRIAL names a folder that holds a lane placed and globally routed in one
# trial (its sie_lane folder). The row gives the width, the placed standard-cell area and utilization (as the
# floorplan check counts them), the global route's overflowed gcell edges
# after repair and where they lie, and the repaired slacks. A trial whose
# placement or route did not run fails the table.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set failed 0
set rows {}
foreach trial [list $::env(TRIAL)] {
    set dir $trial/sie_lane
    set name [file tail $trial]
    if {![file exists $dir/9_placed.odb] || ![file exists $dir/logs/11_global_route.log]} {
        puts "outline_trials: $name has no placed lane or global-route log"
        incr failed
        continue
    }
    # Placed utilization
    read_db $dir/9_placed.odb
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } \
        else { set cell_area [expr {$cell_area + $area}] }
    }
    set core_area [expr {[$block dbuToMicrons [$core dx]] * [$block dbuToMicrons [$core dy]]}]
    set site [$block dbuToMicrons [[[lindex [$block getRows] 0] getSite] getWidth]]
    set sites [expr {round([$block dbuToMicrons [$core dx]] / $site)}]
    set util [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

    # Global route after repair
    set log [read_text $dir/logs/11_global_route.log]
    if {![regexp {global_route: ([0-9]+) gcell edges over capacity} $log -> overflow]} {
        puts "outline_trials: $name: the global-route log has no overflow figure"
        incr failed
        continue
    }
    set where {}
    set report $dir/reports/11_congestion_repaired.rpt
    if {$overflow} {
        foreach {all kind x0 y0 x1 y1} [regexp -all -inline \
            {violation type: (\w+)[^\n]*\n[^\n]*\n[^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} \
            [read_text $report]] {
            lappend where [format "%s %.0f,%.0f" [string index $kind 0] $x0 $y0]
        }
        if {[llength $where] != $overflow} {
            puts "outline_trials: $name: [llength $where] boxes read of $overflow overflowed edges"
            incr failed
        }
    }
    set slack "-"
    if {[regexp {repaired SS: setup ([-0-9.]+) ps} $log -> setup] && [regexp {repaired FF: [^\n]*hold ([-0-9.]+) ps, hold tns} $log -> hold]} {
        set slack "$setup / $hold"
    } elseif {[regexp {routed SS: setup ([-0-9.]+) ps} $log -> setup] && [regexp {routed FF: [^\n]*hold ([-0-9.]+) ps, hold tns} $log -> hold]} {
        set slack "($setup / $hold before repair)"
    }
    puts [format "%-10s %5d sites %7.2f x %.2f um %8.1f um2  placed %6.1f um2  %5.1f%%  overflow %3d  slack %s" \
        $name $sites [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]] \
        [expr {[$block dbuToMicrons [$die dx]] * [$block dbuToMicrons [$die dy]]}] $cell_area $util $overflow $slack]
    if {$overflow} {
        puts "           overflowed edges (H/V, gcell x,y in um): [join $where {; }]"
    }
}
if {$failed} {
    puts "outline_trials: the trial could not be read"
    exit 1
}
