# ==========================================================================
# grid_drop.tcl: static drop of the grid stage from the bumps
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# The platform's layer values are in Liberty's units (kohm and um), so the
# views are read with their Liberty. Nothing is saved: the cells' places,
# the feed pins and the layer values stay in this session.
source $common_dir/views.tcl
read_db $results/4_grid.odb
set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports

# --------------------------------------------------------------------------
# Layer resistances
# --------------------------------------------------------------------------
source $platform/setRC.tcl
foreach {layer resistance} $drop_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach layer {M8 M9} {
    puts [format "grid_drop: %s at %.3f ohm a square" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# --------------------------------------------------------------------------
# Current model
# --------------------------------------------------------------------------
# Each macro draws its part's power. The top's cells have no place yet, so
# each takes an even share of the cells' power at an even step along the
# rows, in the row's orientation.
set parts {lane 0 bank 0 fifo 0 cells 0}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $lane_master} {
            set part lane
        } elseif {[string match $bank_cache [string map {\\ ""} [$inst getName]]]} {
            set part bank
        } else {
            set part fifo
        }
        dict incr parts $part
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $drop_power $part] / 1000.0}]
    } elseif {![$inst isPlaced]} {
        lappend cells $inst
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0
    }
}
dict set parts cells [llength $cells]
if {![llength $cells]} {
    error "grid_drop.tcl: no unplaced cells in $results/4_grid.odb"
}

set rows_length 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows_length [expr {[$box xMax] - [$box xMin]}]
}
set step [expr {double($rows_length) / [llength $cells]}]
set cell_power [expr {[dict get $drop_power cells] / 1000.0 / [llength $cells]}]
set next 0
set position [expr {$step / 2}]
set walked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set length [expr {[$box xMax] - [$box xMin]}]
    while {$next < [llength $cells] && $position < $walked + $length} {
        set inst [lindex $cells $next]
        set x [expr {[$box xMin] + int(($position - $walked) / $site) * $site}]
        set x [expr {min($x, [$box xMax] - [[$inst getMaster] getWidth])}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
        incr next
        set position [expr {$position + $step}]
    }
    incr walked $length
}
set total [dict get $drop_power cells]
foreach part {lane bank fifo} {
    set total [expr {$total + [dict get $parts $part] * [dict get $drop_power $part]}]
}

# --------------------------------------------------------------------------
# Feed points of the bumps
# --------------------------------------------------------------------------
# The bumps' feed points become the rail's only pins, each a square of one
# source step on its M9 strap, and the pins that pdngen made become plain
# wires, since the solver feeds a net over all of its pins.
set arrays [bump_arrays [supply_straps $block]]
set tech [ord::get_db_tech]
set half [$block micronsToDbu [expr {$source_step / 2}]]
dict for {net array} $arrays {
    set supply [$block findNet $net]
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $supply ${net}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach point [dict get $array points] {
        lassign $point layer x y
        set x [$block micronsToDbu $x]
        set y [$block micronsToDbu $y]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
}
set_pdnsim_net_voltage -net VDD -voltage $drop_supply
set_pdnsim_net_voltage -net VSS -voltage 0

# --------------------------------------------------------------------------
# Drop of each rail
# --------------------------------------------------------------------------
# The worst node of each rail, and of each part, read back from the voltage
# file. The parts are listed because the layout tool joins a hardened
# block's pins to the grid more closely than sign-off's analysis does,
# which read the L's lanes up to 0.9% of the supply higher.
proc part_of {inst} {
    set name [string map {\\ ""} $inst]
    if {[regexp {^u_lane(\d+)$} $name -> lane]} { return [list lane "lane $lane"] }
    if {[regexp {g_slot\[(\d+)\]\.g_bank\[(\d+)\]} $name -> slot bank]} { return [list bank "slot $slot bank $bank"] }
    if {[regexp {g_memory\[(\d+)\]} $name -> memory]} { return [list fifo "FIFO memory $memory"] }
    return [list cells "cell $name"]
}

set rails {}
set parts_worst {}
set over 0
foreach net {VDD VSS} {
    set file [file join $reports 4_grid_drop_$net.csv]
    analyze_power_grid -net $net -voltage_file $file
    set channel [open $file r]
    gets $channel
    set worst {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $drop_supply - $volts : $volts}]
        lassign [part_of $inst] part where
        if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
            dict set worst $part [list $drop $x $y $where]
        }
    }
    close $channel
    if {![dict size $worst]} {
        error "grid_drop.tcl: $file holds no node"
    }
    set rail {}
    foreach part {lane bank fifo cells} {
        if {![dict exists $worst $part]} continue
        set node [dict get $worst $part]
        dict set parts_worst $net $part [expr {100.0 * [lindex $node 0] / $drop_supply}]
        if {$rail eq "" || [lindex $node 0] > [lindex $rail 0]} { set rail $node }
    }
    dict set rails $net $rail
    if {100.0 * [lindex $rail 0] / $drop_supply > $drop_share} { incr over }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
# The report is written only when both rails are within the share, so that
# make runs the step again after a failure; the log holds it either way.
set text "Static drop of $results/4_grid.odb, fed at the bumps' points on M9\n"
append text [format "Current model %.2f mW: %d lanes at %.2f, %d banks at %.2f, %d FIFO memories at %.2f, %.2f over %d cells\n" \
    $total [dict get $parts lane] [dict get $drop_power lane] [dict get $parts bank] [dict get $drop_power bank] \
    [dict get $parts fifo] [dict get $drop_power fifo] [dict get $drop_power cells] [dict get $parts cells]]
append text "\n" [format "%-4s %6s %8s %8s %8s %8s  %s\n" rail bumps drop_pct drop_mv x_um y_um worst]
dict for {net rail} $rails {
    lassign $rail drop x y where
    append text [format "%-4s %6d %8.2f %8.1f %8.1f %8.1f  %s\n" $net [dict get $arrays $net bumps] \
        [expr {100.0 * $drop / $drop_supply}] [expr {1000 * $drop}] $x $y $where]
}

append text "\nWorst drop of each part, in %\n" [format "%-4s %8s %8s %8s %8s\n" rail lanes banks FIFOs cells]
dict for {net worst} $parts_worst {
    append text [format %-4s $net]
    foreach part {lane bank fifo cells} {
        if {[dict exists $worst $part]} {
            append text [format " %8.2f" [dict get $worst $part]]
        } else {
            append text [format " %8s" -]
        }
    }
    append text "\n"
}
append text "\n" [format "Share %.2f%% of %.2f V, grid aim %.2f%%: %s\n" $drop_share $drop_supply $drop_aim \
    [expr {$over ? "FAIL, over the share" : "PASS"}]]
puts -nonewline $text

set report [file join $reports 4_grid_drop.rpt]
file delete $report
if {$over} {
    exit 1
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel
