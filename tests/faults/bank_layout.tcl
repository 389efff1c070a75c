# ==========================================================================
# bank_layout.tcl: deliberate test bug, a bank moved and a bank mirrored
# ==========================================================================

# On a copy of the placed top: the lower bank over FIFO memory 1 moves down
# by two memory halos onto it, and slot 0's upper east bank is mirrored in
# place, so that its pin edge faces away from the channel. The moved bank
# is found by query, because the FIFO row stands under slot 3 in the L and
# under slot 0 in the rectangle. FAULT_DB names the database written.
source flow/common/stage.tcl
source flow/top/settings.tcl
source $common_dir/views.tcl
read_db $results/8_placed.odb
set block [ord::get_db_block]

proc macro_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { return $inst }
    }
    error "bank_layout.tcl: no instance $pattern"
}

# Lower bank with the widest overlap in x with FIFO memory 1
set fifo [[macro_instance [format $fifo_pattern 1]] getBBox]
set moved ""
set widest 0
for {set slot 0} {$slot < 4} {incr slot} {
    foreach column {west east} {
        set bank [macro_instance [format $bank_pattern $slot [bank_at $column lower]]]
        set box [$bank getBBox]
        set overlap [expr {min([$box xMax], [$fifo xMax]) - max([$box xMin], [$fifo xMin])}]
        if {$overlap > $widest} {
            set moved $bank
            set widest $overlap
        }
    }
}
if {$moved eq ""} {
    error "bank_layout.tcl: no lower bank stands over FIFO memory 1"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - [$block micronsToDbu [expr {2 * $memory_halo}]]}]

set mirrored [macro_instance [format $bank_pattern 0 [bank_at east upper]]]
set box [$mirrored getBBox]
lassign [list [$box xMin] [$box yMin]] x0 y0
$mirrored setPlacementStatus PLACED
$mirrored setOrient MY
$mirrored setLocation $x0 $y0
set box [$mirrored getBBox]
if {[$box xMin] != $x0 || [$box yMin] != $y0} {
    $mirrored setLocation [expr {2 * $x0 - [$box xMin]}] [expr {2 * $y0 - [$box yMin]}]
}

write_db $::env(FAULT_DB)
puts "planted: [string map {\\ {}} [$moved getName]] moved down [expr {2 * $memory_halo}] um, [string map {\\ {}} [$mirrored getName]] turned to [$mirrored getOrient]"
