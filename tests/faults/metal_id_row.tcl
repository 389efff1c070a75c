# ==========================================================================
# metal_id_row.tcl: deliberate test bug, metal-ID ties moved and rewired
# ==========================================================================

# Bit 0's readers move to its other tie, and bit 7's low tie leaves the row
# one site east, unfixed. FAULT_DB names the database written.
source flow/common/stage.tcl
source flow/top/metal_id.tcl
source $common_dir/views.tcl
read_db $results/8_placed.odb
set block [ord::get_db_block]

set ties [metal_id_ties $block]
set high [lindex [lsearch -index 0 -inline -all $ties 0] 0 2]
set low  [lindex [lsearch -index 0 -inline -all $ties 0] 1 2]
set readers [concat [metal_id_readers $high] [metal_id_readers $low]]
set target [expr {[llength [metal_id_readers $high]] ? $low : $high}]
set net [[lindex [lmap iterm [$target getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block metal_id_fault]
    foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
}
foreach reader $readers {
    $reader disconnect
    $reader connect $net
}

set moved [lindex [lsearch -index 0 -inline -all $ties 7] 1 2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y

write_db $::env(FAULT_DB)
puts "planted: bit 0 read from [string map {\\ {}} [$target getName]], [string map {\\ {}} [$moved getName]] moved one site"
