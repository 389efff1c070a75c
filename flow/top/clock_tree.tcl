# ==========================================================================
# clock_tree.tcl: clk_core and clk_fab trees with memories and lanes
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
read_db $results/8_placed.odb
source_layout_settings
read_constraints $top_sdc
source $platform/setRC.tcl
set_clock_wires

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# Each memory is clocked through its own gate beside its clock pin, whose
# clock pin is a sink of the register tree like the flops. The lanes'
# Liberty carries their own insertion delay, which the tree builder takes
# off at their clock pins.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# --------------------------------------------------------------------------
# Port budgets against the tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
# The placement stage's repair built a buffer tree on scan_en, which reaches
# every scan flop and clock gate of both domains. Its depth and widest
# fan-out are printed here, since the layout times hold through it and
# sign-off's shift mode times setup and hold through it at 10 ns.
proc buffer_tree {net depth} {
    set loads 0
    set buffers 0
    set deepest $depth
    set widest [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr loads
            continue
        }
        incr buffers
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] below_loads below_buffers below_depth below_widest
            incr loads $below_loads
            incr buffers $below_buffers
            set deepest [expr {max($deepest, $below_depth)}]
            set widest [expr {max($widest, $below_widest)}]
        }
    }
    list $loads $buffers $deepest $widest
}
lassign [buffer_tree [[[ord::get_db_block] findBTerm $scan_enable] getNet] 0] loads buffers depth widest
puts "scan_en tree: $loads loads, $buffers buffers, $depth levels, widest fan-out $widest"
if {$widest > 64} {
    error "clock_tree.tcl: scan_en drives $widest pins from one net"
}

estimate_parasitics -placement
report_macro_clocks
report_clock_latency -include_internal_latency
foreach corner $corners {
    report_gated_clocks clock_tree $corner
}
report_gate_enables clock_tree 10
report_corner_slacks
report_tns

save_stage 9_clock_tree
