# ==========================================================================
# scan_trace.tcl: chain lengths and polarity from a netlist
# ==========================================================================

# The netlists of the levels below are linked in flat, so that the top's
# lane chains are traced through the lanes. The lengths and polarities go
# to a file of plusargs for the shift simulation.
source [file join [file dirname [info script]] .. flow common stage.tcl]
set netlists $::env(TRACE_NETLISTS)
set plusargs $::env(TRACE_PLUSARGS)

set read_physical 1
set read_timing   0
source $common_dir/views.tcl
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $design
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Trace
# --------------------------------------------------------------------------
# The next scan flop from a net, through buffers and inverters. Returns
# {flop inversions}, {OUT inversions} at the scan output, or {} at a break.
proc next_stage {net scan_out} {
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $scan_out} {
                return [list OUT $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return [list $inst $inversions]
            }
            if {![regexp {^(BUF|HB|INV)} $master kind]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
    }
    return {}
}

proc trace_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set inversions 0
    set seen {}
    while {$net ne "NULL"} {
        set stage [next_stage $net $scan_out]
        if {![llength $stage]} break
        lassign $stage inst more
        incr inversions $more
        if {$inst eq "OUT"} {
            return [list $length [expr {$inversions % 2}]]
        }
        if {[dict exists $seen [$inst getName]]} break
        dict set seen [$inst getName] 1
        # SDFH and SDFL give QN only
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    return [list $length -1]
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set lines {}
set chained 0
set broken 0
for {set k 0} {$k < $chains} {incr k} {
    lassign [trace_chain "scan_in\[$k\]" "scan_out\[$k\]"] length invert
    if {$invert < 0} {
        puts "scan_trace: scan_in\[$k\] does not reach scan_out\[$k\], broken after $length flops"
        incr broken
    } else {
        puts "scan_trace: chain $k, $length flops, [expr {$invert ? "inverting" : "not inverting"}]"
    }
    lappend lines "+chain_${k}_length=$length" "+chain_${k}_invert=$invert"
    incr chained $length
}
lappend lines "+chains=$chains" "+scan_flops=$scan_flops"

file mkdir [file dirname $plusargs]
set channel [open $plusargs w]
puts $channel [join $lines \n]
close $channel
puts "scan_trace: $chains chains hold $chained of $scan_flops scan flops, $broken broken"
