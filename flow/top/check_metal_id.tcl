# ==========================================================================
# check_metal_id.tcl: metal-ID ties in the netlist and the layout
# ==========================================================================

# Sourced by check_floorplan.tcl, whose verdict, plain and um it uses.
source [file join [file dirname [info script]] metal_id.tcl]

# Value that the RTL gives the eight bits. An ECO's top is checked against
# its patched copy, named in CHECK_METAL_ID_RTL.
set rtl_file [expr {[info exists ::env(CHECK_METAL_ID_RTL)] ? $::env(CHECK_METAL_ID_RTL) : "rtl/top/sie_config.sv"}]
if {![file readable $rtl_file]} {
    error "check_metal_id.tcl: $rtl_file not readable"
}
set channel [open $rtl_file r]
set rtl_text [read $channel]
close $channel
if {![regexp {REVISION_LOW\s*=\s*8'h([0-9a-fA-F]{2})\s*;} $rtl_text -> value_hex]} {
    error "check_metal_id.tcl: no REVISION_LOW in $rtl_file"
}
set metal_id_value [expr {"0x$value_hex" + 0}]
set masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}

# --------------------------------------------------------------------------
# Synthesized netlist: a high and a low tie for every bit
# --------------------------------------------------------------------------
set netlist [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$results/synth/$design.v"}]
set channel [open $netlist r]
set netlist_text [read $channel]
close $channel
set found {}
foreach {line master name} [regexp -all -inline -line {^\s*(TIE(?:HI|LO)x1_ASAP7_75t_R)\s+\\?(\S*u_metal_id\S*)\s*\(} $netlist_text] {
    if {[regexp {g_bit\[([0-9]+)\]\.u_tie_(high|low)$} $name -> bit side] && [dict get $masters $side] eq $master} {
        dict set found "$bit $side" 1
    }
}
set missing {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        if {![dict exists $found "$bit $side"]} {
            lappend missing "bit $bit $side"
        }
    }
}
verdict metal_id_synth [expr {[dict size $found] == 16 && ![llength $missing]}] \
    "[dict size $found] of 16 ties in [file tail $netlist], missing: [expr {[llength $missing] ? [join $missing {, }] : {none}}]"

# --------------------------------------------------------------------------
# Layout: sixteen fixed ties, each bit's pair side by side in one row
# --------------------------------------------------------------------------
set ties [metal_id_ties $block]
set wrong {}
foreach tie $ties {
    lassign $tie bit side inst
    if {[[$inst getMaster] getName] ne [dict get $masters $side]} {
        lappend wrong "[plain $inst] is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[plain $inst] is [$inst getPlacementStatus]"
    }
    if {!$from_def && ![$inst isDoNotTouch]} {
        lappend wrong "[plain $inst] is not dont_touch"
    }
}
verdict metal_id_cells [expr {[llength $ties] == 16 && ![llength $wrong]}] \
    "[llength $ties] of 16 ties placed, fixed[expr {$from_def ? {} : { and dont_touch}}]: [expr {[llength $wrong] ? [join [lrange $wrong 0 3] {, }] : {all}}]"

set row_y {}
set gaps {}
set next_x {}
set sum_x 0.0
set sum_y 0.0
set readers 0
foreach tie $ties {
    set inst [lindex $tie 2]
    lassign [$inst getLocation] x y
    lappend row_y $y
    if {$next_x ne "" && $x != $next_x} {
        lappend gaps [plain $inst]
    }
    set next_x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach reader [metal_id_readers $inst] {
        lassign [[$reader getInst] getLocation] reader_x reader_y
        set sum_x [expr {$sum_x + $reader_x}]
        set sum_y [expr {$sum_y + $reader_y}]
        incr readers
    }
}
set one_row [expr {[llength $ties] == 16 && [llength [lsort -unique $row_y]] == 1 && ![llength $gaps]}]
set distance -1
if {$readers && [llength $ties]} {
    lassign [[lindex $ties 0 2] getLocation] row_x
    set row_centre [expr {($row_x + $next_x) / 2.0}]
    set distance [um [expr {round(hypot($row_centre - $sum_x / $readers, [lindex $row_y 0] - $sum_y / $readers))}]]
}
verdict metal_id_row [expr {$one_row && $distance >= 0 && $distance <= $metal_id_reach}] \
    [format "abutted in one row in bit order: %s, %.1f um from the read-back's centre (at most %.1f)" \
        [expr {$one_row ? "yes" : "no, [lrange $gaps 0 2]"}] $distance $metal_id_reach]

# --------------------------------------------------------------------------
# Value: each bit read from the tie that the RTL's value gives
# --------------------------------------------------------------------------
set loads {}
foreach tie $ties {
    lassign $tie bit side inst
    dict set loads $bit $side [llength [metal_id_readers $inst]]
}
set read_value 0
set wrong {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [expr {[dict exists $loads $bit high] ? [dict get $loads $bit high] : 0}]
    set low  [expr {[dict exists $loads $bit low] ? [dict get $loads $bit low] : 0}]
    set wanted [expr {($metal_id_value >> $bit) & 1}]
    if {$high > 0 && $low == 0} {
        set level 1
    } elseif {$low > 0 && $high == 0} {
        set level 0
    } else {
        lappend wrong "bit $bit read from $high high and $low low pins"
        continue
    }
    set read_value [expr {$read_value | ($level << $bit)}]
    if {$level != $wanted} {
        lappend wrong "bit $bit on the [expr {$level ? {high} : {low}}] tie"
    }
}
verdict metal_id_value [expr {[llength $ties] == 16 && ![llength $wrong]}] \
    [format "RTL value 0x%02X, layout 0x%02X: %s" $metal_id_value $read_value \
        [expr {[llength $wrong] ? [join $wrong {, }] : "every bit on its tie"}]]
