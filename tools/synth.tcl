# ==========================================================================
# synth.tcl: gatesyn synthesis of one level at SS
# ==========================================================================

# Run as: gatesyn tools/synth.tcl, with SYNTH_TOP, SYNTH_FILES, SYNTH_SDC,
# SYNTH_OUT and MACRO_LIST in the environment (tools.mk sets them), and
# SYNTH_BLACKBOXES for modules that a level takes from a hardened block.
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT MACRO_LIST} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set vt_list  [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "LVT RVT"}]
set threads  [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set platform $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries: standard cells first, since the first file sets the units
# --------------------------------------------------------------------------
foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one $group $vt SS library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}

# Macros only from the run-time list, which leaves out withdrawn shapes
set channel [open $env(MACRO_LIST) r]
set macro_names {}
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3} continue
    lassign $line name lef liberty
    lappend macro_names $name
    read_liberty $liberty
}
close $channel
if {![llength $macro_names]} {
    error "synth.tcl: no macros in $env(MACRO_LIST)"
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
source flow/common/cells.tcl
set_dont_use [concat $dont_use_cells $dont_use_synthesis]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# Registers pair by name with the RTL and keep their polarity, so that the
# RTL check and eqcheck follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Cells kept as instantiated: set_dont_touch holds a cell that drives
# nothing, and keeps a tie's constant from being folded into its readers
set dont_touch [expr {[info exists env(SYNTH_DONT_TOUCH)] ? $env(SYNTH_DONT_TOUCH) : ""}]
foreach pattern $dont_touch {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        error "synth.tcl: no cell matches $pattern"
    }
    set_dont_touch $cells
    puts "synth.tcl: [llength $cells] cells kept as $pattern"
}

synthesize -stages $out/stages

# --------------------------------------------------------------------------
# Netlist and reports
# --------------------------------------------------------------------------
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt

# Cell counts by kind, and the threshold-voltage shares
set kinds {flop 0 scan_flop 0 clock_gate 0 latch 0 buffer 0 inverter 0 tie 0 combinational 0 macro 0 box 0}
set areas $kinds
set flavors {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {$area eq ""} {
        set kind box
        set area 0.0
    } elseif {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[string match SDF* $master]} {
        set kind scan_flop
    } elseif {[string match DFF* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[regexp {^D[HL]Lx} $master]} {
        set kind latch
    } elseif {[string match TIE* $master]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind combinational
    }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ni {macro box}} {
        incr total
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
            dict incr flavors $flavor
        }
    }
}

set channel [open $out/cells.rpt w]
puts $channel "design $top"
puts $channel [format "%-16s %8s %12s" kind cells area_um2]
dict for {kind count} $kinds {
    puts $channel [format "%-16s %8d %12.2f" $kind $count [dict get $areas $kind]]
}
set std_area 0.0
dict for {kind area} $areas {
    if {$kind ni {macro box}} { set std_area [expr {$std_area + $area}] }
}
puts $channel [format "%-16s %8d %12.2f" standard_cells $total $std_area]
dict for {flavor count} $flavors {
    puts $channel [format "vt_%-13s %8d %11.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $channel

# SLVT is held to a quarter of the cells at each level
set slvt_share [expr {$total ? double([dict get $flavors SL]) / $total : 0}]
if {$slvt_share > 0.25} {
    error "synth.tcl: SLVT share [format %.1f [expr {100 * $slvt_share}]]% is over 25%"
}
puts "synth.tcl: $top, $total standard cells, [format %.1f $std_area] um2"
