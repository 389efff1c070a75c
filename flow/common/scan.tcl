# ==========================================================================
# scan.tcl: scan flop swap and stitching by location
# ==========================================================================

# ASAP7 scan flops have QN only, like the plain flops that they replace, so
# every chain inverts at each stage. None has an asynchronous reset.

# Name as written in the netlist, without the escapes of the database
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# --------------------------------------------------------------------------
# Swap: DFFHQN and DFFLQN become SDFH and SDFL of the same size and flavor
# --------------------------------------------------------------------------
# The database refuses a new master with more terminals, so each flop is
# made anew under its own name, in its place, on its own nets. Spare flops
# (spare_*) stay plain and out of every chain.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        error "swap_scan_flops: port $scan_enable has no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge size flavor]
                || [string match spare_* [$inst getName]]} {
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no scan twin for $master"
        }
        set name   [$inst getName]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation $x $y
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "swap_scan_flops: $swapped flops swapped"
    return $swapped
}

# --------------------------------------------------------------------------
# Stitch: chains by location
# --------------------------------------------------------------------------
# The scan flops are cut into one vertical strip a chain, west to east. Each
# chain runs north through the west half of its strip and back south through
# the east half, row band by row band, so that both of its ends lie near the
# south edge. A chain never ends on a synchronizer's first stage.
proc serpentine {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {$y / $band}] $x $inst]
    }
    set result {}
    set row_index 0
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {$direction ne "north"} {
        set bands [lreverse $bands]
    }
    foreach band_index $bands {
        set members [lsearch -all -inline -index 0 $keyed $band_index]
        set sense [expr {$row_index % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort $sense -integer -index 1 $members] {
            lappend result [lindex $item 2]
        }
        incr row_index
    }
    return $result
}

proc is_sync_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

proc stitch_scan_chains {insts scan_in_ports scan_out_ports sync_first_stages} {
    set block  [ord::get_db_block]
    set chains [llength $scan_in_ports]
    if {$chains != [llength $scan_out_ports] || $chains == 0} {
        error "stitch_scan_chains: scan_in and scan_out lists differ"
    }
    set band [expr {[$block micronsToDbu 2.7]}]

    # Strips by x
    set by_x [lsort -integer -index 1 [lmap inst $insts {
        list $inst [lindex [$inst getLocation] 0]
    }]]
    set count [llength $by_x]
    set chain_lists {}
    for {set k 0} {$k < $chains} {incr k} {
        set first [expr {$k * $count / $chains}]
        set last  [expr {($k + 1) * $count / $chains - 1}]
        set strip [lmap item [lrange $by_x $first $last] {lindex $item 0}]
        set half  [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] $band north] \
            [serpentine [lrange $strip $half end] $band south]]

        # Keep a synchronizer's first stage off the end of the chain
        set tail [llength $order]
        while {$tail > 0 && [is_sync_first_stage [lindex $order $tail-1] $sync_first_stages]} {
            incr tail -1
        }
        if {$tail == 0} {
            error "stitch_scan_chains: chain $k holds only synchronizer first stages"
        }
        if {$tail < [llength $order]} {
            set order [concat [lrange $order 0 $tail-2] [lrange $order $tail end] \
                [list [lindex $order $tail-1]]]
        }
        lappend chain_lists $order
    }

    # Wiring: scan_in[k], the flops' QN to the next SI, the last QN to scan_out[k]
    for {set k 0} {$k < $chains} {incr k} {
        set order [lindex $chain_lists $k]
        set in_term [$block findBTerm [lindex $scan_in_ports $k]]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $scan_in_ports $k]]
            $in_term connect $net
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                error "stitch_scan_chains: [plain_name $inst] is already stitched"
            }
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[plain_name $inst]_qn"]
                $qn connect $net
            }
        }
        set out_term [$block findBTerm [lindex $scan_out_ports $k]]
        set old_net [$out_term getNet]
        $out_term disconnect
        if {$old_net ne "NULL"} {
            remove_dead_drivers $old_net
        }
        $out_term connect $net
        puts "stitch_scan_chains: chain $k has [llength $order] flops,\
              [plain_name [lindex $order 0]] to [plain_name [lindex $order end]]"
    }
    return $chain_lists
}

# Ties and buffers that drove a scan output in the RTL and now drive nothing
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

# --------------------------------------------------------------------------
# Chains as stitched, traced from each scan input
# --------------------------------------------------------------------------
# Repair may put buffers on a chain's nets, so the trace passes through them.
# The next stage is the scan flop whose SI the net reaches; only where none
# is reached does the chain end, at the named scan output.
proc next_scan_stage {net scan_out} {
    set pending [list $net]
    set seen {}
    set reached_out 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getName] eq $scan_out} {
                set reached_out 1
            }
        }
    }
    return [expr {$reached_out ? "OUT" : "NULL"}]
}

proc trace_scan_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set seen {}
    while {$net ne "NULL"} {
        set stage [next_scan_stage $net $scan_out]
        if {$stage eq "OUT"} {
            return $flops
        }
        if {$stage eq "NULL"} break
        if {[dict exists $seen [$stage getName]]} {
            error "trace_scan_chain: loop at [plain_name $stage]"
        }
        dict set seen [$stage getName] 1
        lappend flops $stage
        set net [[$stage findITerm QN] getNet]
    }
    error "trace_scan_chain: $scan_in does not reach $scan_out"
}
