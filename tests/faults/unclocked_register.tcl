# ==========================================================================
# unclocked_register.tcl: a lane register clocked from a spare tie net
# ==========================================================================

# The first scan flop by name loses its clock to spare_00_low, so that its
# clock pin sits on a spare cluster's tie net without being a spare's.
source flow/common/stage.tcl
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops 0]]
set tie_net [$block findNet spare_00_low]
$tie_net setDoNotTouch 0
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $tie_net
$tie_net setDoNotTouch 1
puts "planted: [string map {\\ {}} [$flop getName]]/CLK on spare_00_low"
file mkdir [file dirname $::env(PLANT_OUTPUT)]
write_db $::env(PLANT_OUTPUT)
