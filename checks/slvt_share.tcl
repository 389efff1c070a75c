# ==========================================================================
# slvt_share.tcl: SLVT share of a level's standard cells
# ==========================================================================

# The flavor is the suffix of the ASAP7 cell name. Taps, fillers and decaps
# have no function and are left out of both counts, and macros and hardened
# blocks are no standard cells.
lassign $argv level netlist limit_pct

if {![file readable $netlist]} {
    puts "FAIL  SLVT share $level: no netlist $netlist"
    exit 1
}
set channel [open $netlist r]
set text [read $channel]
close $channel

set counts {R 0 L 0 SL 0 SRAM 0}
set cells 0
foreach {match master flavor} [regexp -all -inline -line \
        {^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $flavor
    incr cells
}

if {$cells == 0} {
    puts "FAIL  SLVT share $level: no standard cells in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set ok [expr {$share <= $limit_pct}]
puts [format "%-5s SLVT share %s: %d of %d standard cells, %.1f%%, at most %s%% (LVT %d, RVT %d)" \
    [expr {$ok ? "PASS" : "FAIL"}] $level [dict get $counts SL] $cells $share $limit_pct \
    [dict get $counts L] [dict get $counts R]]
exit [expr {!$ok}]
