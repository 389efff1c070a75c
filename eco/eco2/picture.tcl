# ==========================================================================
# picture.tcl: ECO 2's region, used spares and changed nets
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $results/final.def
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Used spares and their clusters
# --------------------------------------------------------------------------
set channel [open $::env(USED_SPARES) r]
set used {}
set bits {}
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string match instance,* $line] || $line eq ""} continue
    lassign [split $line ,] name cell pin net bit role
    dict set used $name 1
    dict lappend bits [regsub {^spare_(\d+)_.*$} $name {\1}] $bit
}
close $channel
set clusters [lsort [dict keys $bits]]

# --------------------------------------------------------------------------
# Changed nets: the new ones, and the nets that gained a branch or lost a pin
# --------------------------------------------------------------------------
set touched {}
set channel [open $results/2_branches.txt r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "branch"} { dict set touched [lindex $line 1] 1 }
}
close $channel
set moved_ties {}
set channel [open $results/1_logic_changes.txt r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "moved"} {
        if {[string match u_config.u_metal_id.* [lindex $line 1]]} { dict set moved_ties [lindex $line 1] 1 }
        foreach net [lrange $line 3 4] {
            if {$net ne "-"} { dict set touched $net 1 }
        }
    }
}
close $channel
set new_nets {}
foreach net [$block getNets] {
    if {[string match eco2_* [$net getName]]} {
        lappend new_nets [$net getName]
        dict unset touched [$net getName]
    }
}

# --------------------------------------------------------------------------
# Cells of the region
# --------------------------------------------------------------------------
set groups {spares {} unused {} message {} epoch {} metal_id {} moved_ties {}}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $used $name]} {
        dict lappend groups spares $inst
    } elseif {[regexp {^spare_(\d+)_} $name -> cluster] && $cluster in $clusters} {
        dict lappend groups unused $inst
    } elseif {[regexp {^u_decoder\.pending_data\[(\d+)\]} $name -> bit] && $bit >= 8 && $bit <= 15} {
        dict lappend groups message $inst
    } elseif {[string match {u_reducer.open_epoch\[*} $name]} {
        dict lappend groups epoch $inst
    } elseif {[dict exists $moved_ties $name]} {
        dict lappend groups moved_ties $inst
    } elseif {[string match u_config.u_metal_id.* $name]} {
        dict lappend groups metal_id $inst
    }
}

dict for {group insts} $groups {
    if {![llength $insts]} {
        error "picture.tcl: no cell of the group $group in $results/final.def"
    }
}

proc group_box {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

# The window holds every group with a margin, in um
set margin 6.0
lassign [group_box [concat {*}[dict values $groups]]] x0 y0 x1 y1
set area [list [expr {[$block dbuToMicrons $x0] - $margin}] [expr {[$block dbuToMicrons $y0] - $margin}] \
    [expr {[$block dbuToMicrons $x1] + $margin}] [expr {[$block dbuToMicrons $y1] + $margin}]]

# --------------------------------------------------------------------------
# Highlights and labels
# --------------------------------------------------------------------------
set colors {spares 4 unused 2 message 3 epoch 1 metal_id 6 moved_ties 4}
dict for {group insts} $groups {
    foreach inst $insts {
        gui::highlight_inst [$inst getName] [dict get $colors $group]
    }
}
foreach net $new_nets {
    gui::highlight_net $net 0
}
foreach net [dict keys $touched] {
    gui::highlight_net $net 7
}
foreach cluster $clusters {
    lassign [group_box [lmap inst [concat [dict get $groups spares] [dict get $groups unused]] {
        expr {[string match "spare_${cluster}_*" [$inst getName]] ? $inst : [continue]}
    }]] cx0 cy0 cx1 cy1
    add_label -position [list [$block dbuToMicrons $cx0] [$block dbuToMicrons $cy1]] -anchor "bottom left" \
        -color red -size 14 "cluster $cluster, bits [join [lsort -integer -unique [dict get $bits $cluster]] {, }]"
}
foreach {group color text} {
    message  magenta      {u_decoder.pending_data[15:8]}
    epoch    yellow       {u_reducer.open_epoch[7:0]}
    metal_id white        {metal-ID row, red where a bit moved}
} {
    lassign [group_box [concat [dict get $groups $group] [expr {$group eq "metal_id" ? [dict get $groups moved_ties] : ""}]]] \
        gx0 gy0 gx1 gy1
    add_label -position [list [$block dbuToMicrons $gx0] [$block dbuToMicrons $gy0]] -anchor "top left" \
        -color $color -size 14 $text
}
lassign $area ax0 ay0 ax1 ay1
add_label -position [list [expr {$ax1 - 1.0}] [expr {$ay0 + 1.0}]] -anchor "bottom right" -color white -size 14 \
    "green: new nets eco2_*   blue: nets with a new branch or a moved pin   cyan: other spares of a used cluster"

puts [format "picture: %d used spares in clusters %s, %d new and %d touched nets, window %.1f %.1f %.1f %.1f" \
    [dict size $used] [join $clusters {, }] [llength $new_nets] [dict size $touched] {*}$area]

# Macros, highlights and labels alone: the standard cells and the other
# wiring of this dense corner would hide the branches
foreach control {
    StdCells/Combinational StdCells/Sequential {StdCells/Level shifter}
    {StdCells/Clock tree/Clock gate} {StdCells/Clock tree/Buffer/Inverter}
    {StdCells/Buffers/Inverters/Timing opt.} StdCells/Buffers/Inverters/Netlist
    {Physical/Fill cell} {Physical/Tie high/low} Physical/Welltap Physical/Endcap
    Physical/Antenna Physical/Other
} {
    gui::set_display_controls Instances/$control visible false
}
save_image -resolution 0.04 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
