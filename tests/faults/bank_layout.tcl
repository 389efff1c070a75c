# ==========================================================================
# bank_layout.tcl: deliberate test bug, a bank moved and a bank mirrored
# ==========================================================================

# On a copy of the placed top: slot 3's lower west bank moves down by two
# memory halos onto FIFO memory 1, and slot 0's upper east bank is mirrored
# in place, so that its pin edge faces away from the channel. FAULT_DB
# names the database written.
source flow/common/stage.tcl
source flow/top/settings.tcl
source $common_dir/views.tcl
read_db $results/8_placed.odb
set block [ord::get_db_block]

proc bank_instance {slot bank} {
    set pattern [format $::bank_pattern $slot $bank]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { return $inst }
    }
    error "bank_layout.tcl: no instance $pattern"
}

set moved [bank_instance 3 [bank_at west lower]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - [$block micronsToDbu [expr {2 * $memory_halo}]]}]

set mirrored [bank_instance 0 [bank_at east upper]]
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
