# ==========================================================================
# logic.tcl: ECO 2 connections on revision B's routed top
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow common spares.tcl]
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {object} { string map {\\ {}} [$object getName] }

proc register {name} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain $inst]] == 0} {
            return $inst
        }
    }
    error "logic.tcl: no register $name"
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "logic.tcl: [plain $inst]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "logic.tcl: [plain $net] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# --------------------------------------------------------------------------
# Message register, report kind and open epoch
# --------------------------------------------------------------------------
set kind [net_of [register "u_decoder.pending_user\[1\]"] D]
foreach bit {8 9 10 11 12 13 14 15} {
    set data_reg($bit) [register "u_decoder.pending_data\[$bit\]"]
    set data_old($bit) [net_of $data_reg($bit) D]
}

# A register's own output is weak and lies on the reducer's paths, so each
# epoch bit is taken from the buffer tree behind it: nets of its true value
# and of its inverse, as {net polarity} pairs.
proc polarity_nets {net polarity} {
    set found {}
    set queue [list $net $polarity]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        lappend found $net $polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set next $polarity
            } elseif {[string match INV* $master]} {
                set next [expr {$polarity eq "true" ? "inverse" : "true"}]
            } else {
                continue
            }
            lappend queue [[[$iterm getInst] findITerm Y] getNet] $next
        }
    }
    return $found
}

# The inverse of an old data input, back through its buffers and inverters
proc inverse_behind {net} {
    set polarity true
    while 1 {
        set inst [[driver_of $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
        } elseif {[string match INV* $master]} {
            set polarity [expr {$polarity eq "true" ? "inverse" : "true"}]
        } else {
            return ""
        }
        set net [net_of $inst A]
        if {$polarity eq "inverse"} {
            return $net
        }
    }
}

foreach bit {0 1 2 3 4 5 6 7} {
    set epoch_reg($bit) [register "u_reducer.open_epoch\[$bit\]"]
    set raw [net_of $epoch_reg($bit) QN]
    set epoch_true($bit) {}
    set epoch_inverse($bit) {}
    foreach {net polarity} [polarity_nets $raw inverse] {
        if {$net eq $raw} continue
        lappend epoch_$polarity\($bit) $net
    }
}

# --------------------------------------------------------------------------
# Plan: spare clusters and the gates of each bit
# --------------------------------------------------------------------------
# Each bit ORs the report kind AND its epoch bit into the old data input.
#   ao22_inv  AO22 (old, old, kind, epoch), the epoch from its inverse by an INVx2
#   aoi22     AOI22 (old, old, kind, epoch) and an INVx2
#   nand      NAND2 (kind, epoch) and NAND2 with the old input's inverse, the
#             epoch from its inverse by an INVx2
#   nand2     the same where the epoch's true value is at hand, without the INVx2
# Epoch bits 0, 1, 4 and 6 exist only inverted near the reducer, and bit 9's
# old input has no inverse, which sets the forms. The AO22 goes only to
# cluster 19, the one with no other net's M2 over it: elsewhere the tie
# net's and other nets' M2 over an AO22 left its four inputs too few tracks.
set plan {
    9  19 ao22_inv
    10 19 aoi22
    13 19 nand2
    14 18 nand
    15 18 aoi22
    8  8  nand
    11 8  aoi22
    12 32 nand
}
set reach_um 30.0

# A cluster is free while every input of it is on its tie net
proc cluster_free {cluster} {
    set tie [$::block findNet [spare_tie_net $cluster]]
    foreach inst [$::block getInsts] {
        if {![string match [spare_prefix $cluster]* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                return 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
                return 0
            }
        }
    }
    return 1
}

proc cluster_place {cluster} {
    centre [$::block findInst [spare_tie_inst $cluster]]
}

set taken {}
proc spare {cluster word} {
    set name "[spare_prefix $cluster]$word"
    foreach index {0 1} {
        set inst [$::block findInst "$name$index"]
        if {$inst ne "NULL" && "$name$index" ni $::taken} {
            lappend ::taken "$name$index"
            return $inst
        }
    }
    error "logic.tcl: no $word left in cluster $cluster"
}

foreach {bit cluster form} $plan {
    if {![cluster_free $cluster]} {
        error "logic.tcl: spare cluster $cluster is not free"
    }
    lassign [cluster_place $cluster] x0 y0
    lassign [centre $data_reg($bit)] x1 y1
    set far [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]
    if {$far > $reach_um} {
        error [format "logic.tcl: cluster %d is %.1f um from bit %d's register" $cluster $far $bit]
    }
}

# The net of a polarity nearest a point, from the candidates
proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set far [distance [centre [$iterm getInst]] $point]
            if {$best eq "" || $far < [lindex $best 1]} {
                set best [list $net $far]
            }
        }
    }
    if {$best eq ""} {
        error "logic.tcl: no candidate net"
    }
    lindex $best 0
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
# Every change is recorded: a moved pin with its old and new net, and the
# new nets. dont_touch is lifted on the cells and nets connected, and set
# again once they are.
set moves {}
set new_nets {}
set table {}
set lifted_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $name
    return $net
}

proc attach {inst pin net role bit} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch false
            lappend ::lifted_nets $touched
        }
    }
    set lifted [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $lifted
    lappend ::moves [list [plain $inst] $pin [expr {$old eq "NULL" ? "-" : [plain $old]}] [plain $net]]
    if {[string match spare_* [$inst getName]]} {
        lappend ::table [list [$inst getName] [[$inst getMaster] getName] $pin [plain $net] $bit $role]
    }
}

foreach {bit cluster form} $plan {
    set epoch_bit [expr {$bit - 8}]
    set place [cluster_place $cluster]
    set old $data_old($bit)
    set data_new [new_net "eco2_data_$bit"]
    switch $form {
        aoi22 {
            set epoch [nearest_net $epoch_true($epoch_bit) $place]
            set gate [spare $cluster aoi]
            attach $gate A1 $old old_data $bit
            attach $gate A2 $old old_data $bit
            attach $gate B1 $kind kind $bit
            attach $gate B2 $epoch epoch $bit
            set term [new_net "eco2_term_n_$bit"]
            attach $gate Y $term term_n $bit
            set inverter [spare $cluster inv]
            attach $inverter A $term term_n $bit
            attach $inverter Y $data_new data $bit
        }
        ao22_inv {
            set epoch [nearest_net $epoch_inverse($epoch_bit) $place]
            set inverter [spare $cluster inv]
            set epoch_copy [new_net "eco2_epoch_$epoch_bit"]
            attach $inverter A $epoch epoch_n $bit
            attach $inverter Y $epoch_copy epoch $bit
            set gate [spare $cluster ao]
            attach $gate A1 $old old_data $bit
            attach $gate A2 $old old_data $bit
            attach $gate B1 $kind kind $bit
            attach $gate B2 $epoch_copy epoch $bit
            attach $gate Y $data_new data $bit
        }
        nand - nand2 {
            set inverse [inverse_behind $old]
            if {$inverse eq ""} {
                error "logic.tcl: bit $bit's old input has no inverse"
            }
            if {$form eq "nand"} {
                set epoch [nearest_net $epoch_inverse($epoch_bit) $place]
                set inverter [spare $cluster inv]
                set epoch_copy [new_net "eco2_epoch_$epoch_bit"]
                attach $inverter A $epoch epoch_n $bit
                attach $inverter Y $epoch_copy epoch $bit
            } else {
                set epoch_copy [nearest_net $epoch_true($epoch_bit) $place]
            }
            set term_gate [spare $cluster nand]
            set term [new_net "eco2_term_n_$bit"]
            attach $term_gate A $kind kind $bit
            attach $term_gate B $epoch_copy epoch $bit
            attach $term_gate Y $term term_n $bit
            set or_gate [spare $cluster nand]
            attach $or_gate A $term term_n $bit
            attach $or_gate B $inverse old_data_n $bit
            attach $or_gate Y $data_new data $bit
        }
        default {
            error "logic.tcl: no form $form"
        }
    }
    attach $data_reg($bit) D $data_new data $bit
}

# --------------------------------------------------------------------------
# Metal-ID bits
# --------------------------------------------------------------------------
# A bit whose tie differs from the value swaps the two ties' nets, so that
# the read-back's net moves to the other tie and the unused one keeps its
# own single-pin net.
set value $::env(METAL_ID_VALUE)
set metal_id_moves 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_config.u_metal_id.g_bit\[$bit\].u_tie_high"]
    set low  [$block findInst "u_config.u_metal_id.g_bit\[$bit\].u_tie_low"]
    set high_net [net_of $high H]
    set low_net  [net_of $low L]
    set wanted [expr {($value >> $bit) & 1}]
    set used [expr {[llength [$high_net getITerms]] > 1}]
    if {$used == $wanted} continue
    attach $high H $low_net metal_id $bit
    attach $low L $high_net metal_id $bit
    incr metal_id_moves
}
puts [format "logic: metal-ID value 0x%02X, %d bits moved" $value $metal_id_moves]

foreach net [lsort -unique $lifted_nets] {
    $net setDoNotTouch true
}

# --------------------------------------------------------------------------
# Records: moved pins, new nets, used spares
# --------------------------------------------------------------------------
set channel [open $results/1_logic_changes.txt w]
foreach move $moves {
    puts $channel "moved [join $move]"
}
foreach net $new_nets {
    puts $channel "new $net"
}
close $channel

# A DEF does not carry dont_touch, so the route stage sets it again from
# this list
set channel [open $results/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName]"
    }
}
close $channel

set channel [open $results/spares_used.csv w]
puts $channel "# Used spares of ECO 2, written by eco/eco2/logic.tcl"
puts $channel "instance,cell,pin,net,bit,role"
foreach row [lsort -index 0 -dictionary $table] {
    puts $channel [join $row ,]
}
close $channel

puts "logic: [llength $moves] pins moved, [llength $new_nets] new nets, [llength [lsort -unique $taken]] spares used"
foreach row $table {
    puts [format "logic: %-18s %-20s %-3s %-26s bit %2s %s" {*}$row]
}
save_stage 1_logic
