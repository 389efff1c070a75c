# ==========================================================================
# eco2_metal_id_old_tie.tcl: a metal-ID bit left on its revision B tie
# ==========================================================================

# The two ties of bit FAULT_BIT swap their nets back, as the ECO's
# connection stage swapped them, so the read-back of that bit returns to
# the tie it had in revision B. Everything else keeps the ECO's layout,
# dont_touch included.
source flow/common/stage.tcl
source flow/top/metal_id.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]
set bit $::env(FAULT_BIT)

set high [$block findInst "u_config.u_metal_id.g_bit\[$bit\].u_tie_high"]
set low  [$block findInst "u_config.u_metal_id.g_bit\[$bit\].u_tie_low"]
set high_pin [$high findITerm H]
set low_pin  [$low findITerm L]
set high_net [$high_pin getNet]
set low_net  [$low_pin getNet]
if {$high_net eq "NULL" || $low_net eq "NULL"} {
    error "eco2_metal_id_old_tie.tcl: a tie of bit $bit is open"
}

# The ties and their nets are dont_touch, which the edit lifts and sets again
set objects [list $high $low $high_net $low_net]
set marks [lmap object $objects {$object isDoNotTouch}]
foreach object $objects {
    $object setDoNotTouch 0
}
$high_pin disconnect
$low_pin disconnect
$high_pin connect $low_net
$low_pin connect $high_net
foreach object $objects mark $marks {
    $object setDoNotTouch $mark
}

set side [expr {[llength [metal_id_readers $high]] ? "high" : "low"}]
puts "planted: bit $bit read from its $side tie, [llength [metal_id_readers $high]] high and [llength [metal_id_readers $low]] low readers"
file mkdir [file dirname $::env(PLANT_OUTPUT)]
write_db $::env(PLANT_OUTPUT)
