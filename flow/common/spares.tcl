# ==========================================================================
# spares.tcl: spare-cell clusters, their grid and their checks
# ==========================================================================

# Each cluster stands in two abutted rows. Every entry is a master, the
# word of its instance names, a count and the row it takes (0 lower,
# 1 upper), in the order of the cells from west to east. Both rows come to
# 58 sites, 116 in all (1.69 um2).
set spare_mix {
    DFFHQNx1_ASAP7_75t_R flop 2 0
    AOI22x1_ASAP7_75t_R  aoi  1 0
    INVx2_ASAP7_75t_R    inv  2 0
    NAND2x1_ASAP7_75t_R  nand 2 1
    NOR2x1_ASAP7_75t_R   nor  2 1
    OAI22x1_ASAP7_75t_R  oai  1 1
    TIELOx1_ASAP7_75t_R  tie  1 1
    AO22x1_ASAP7_75t_R   ao   1 1
    XOR2x1_ASAP7_75t_R   xor  1 1
}

# Names: spare_<cluster>_<word><n> for the cells, spare_<cluster>_low for
# the tie net, the cluster in two digits
proc spare_prefix {cluster} { format "spare_%02d_" $cluster }
proc spare_tie_net {cluster} { return "[spare_prefix $cluster]low" }
proc spare_tie_inst {cluster} { return "[spare_prefix $cluster]tie0" }
proc is_spare {inst} { string match spare_* [$inst getName] }

# --------------------------------------------------------------------------
# Cluster shape
# --------------------------------------------------------------------------
# Cells of a cluster as {name master row x_offset} in dbu, and its width
proc spare_layout {cluster} {
    set db [ord::get_db]
    set offsets {0 0 1 0}
    set cells {}
    foreach {master word count row} $::spare_mix {
        set width [[$db findMaster $master] getWidth]
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list "[spare_prefix $cluster]$word$n" $master $row [dict get $offsets $row]]
            dict incr offsets $row $width
        }
    }
    return [list $cells [expr {max([dict get $offsets 0], [dict get $offsets 1])}]]
}

# --------------------------------------------------------------------------
# Free places
# --------------------------------------------------------------------------
# A place is free when both rows run under it and it stays clear of
# macros and their halos, placement blockages, taps, end caps and other
# fixed cells and the level's keep-out boxes. Cells that the placer put
# there give way at detailed placement. A cell fixed after the spares can
# block places but never free one, and cannot take a cluster's own, so a
# check that runs the search again on a later stage finds the same places.
proc spare_obstacles {halo keepouts} {
    set block [ord::get_db_block]
    set halo_dbu [$block micronsToDbu $halo]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [string match TAPCELL* [$master getName]]
                  || ([$inst getPlacementStatus] in {FIRM LOCKED} && ![is_spare $inst])} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach keepout $keepouts {
        lappend boxes [lmap value $keepout {$block micronsToDbu $value}]
    }
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rows by their y, each as a list of {x_min x_max orient}
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# Row area inside a box {x0 y0 x1 y1}, in dbu2
proc row_area {rows row_height box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    dict for {y spans} $rows {
        if {$y < $y0 || $y + $row_height > $y1} continue
        foreach span $spans {
            set low [expr {max([lindex $span 0], $x0)}]
            set high [expr {min([lindex $span 1], $x1)}]
            if {$high > $low} {
                set area [expr {$area + double($high - $low) * $row_height}]
            }
        }
    }
    return $area
}

proc row_covers {rows y x0 x1} {
    if {![dict exists $rows $y]} { return "" }
    foreach span [dict get $rows $y] {
        lassign $span low high orient
        if {$low <= $x0 && $x1 <= $high} { return $orient }
    }
    return ""
}

# The free place of a cluster nearest a grid point {x y}, searched within
# its grid cell {x0 y0 x1 y1}, as {x y lower_orient upper_orient}, or ""
proc nearest_free_place {point cell width rows obstacles taken} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set origin [[lindex [$block getRows] 0] getBBox]
    lassign $point px py
    lassign $cell cx0 cy0 cx1 cy1
    set height [expr {2 * $row_height}]

    set near {}
    foreach box [concat $obstacles $taken] {
        if {[boxes_overlap $box $cell]} { lappend near $box }
    }

    # Lower-left corners on the site and row grid, nearest first
    set candidates {}
    set base_x [$origin xMin]
    set base_y [$origin yMin]
    set first_row [expr {int(ceil(double($cy0 - $base_y) / $row_height))}]
    set last_row  [expr {int(floor(double($cy1 - $height - $base_y) / $row_height))}]
    set first_site [expr {int(ceil(double($cx0 - $base_x) / $site_width))}]
    set last_site  [expr {int(floor(double($cx1 - $width - $base_x) / $site_width))}]
    for {set r $first_row} {$r <= $last_row} {incr r} {
        set y [expr {$base_y + $r * $row_height}]
        set dy [expr {$y + $height / 2 - $py}]
        for {set s $first_site} {$s <= $last_site} {incr s} {
            set x [expr {$base_x + $s * $site_width}]
            set dx [expr {$x + $width / 2 - $px}]
            lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set lower [row_covers $rows $y $x [expr {$x + $width}]]
        set upper [row_covers $rows [expr {$y + $row_height}] $x [expr {$x + $width}]]
        if {$lower eq "" || $upper eq ""} continue
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set clear 1
        foreach obstacle $near {
            if {[boxes_overlap $box $obstacle]} { set clear 0; break }
        }
        if {$clear} {
            return [list $x $y $lower $upper]
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# Each region {name x0 y0 x1 y1 count} in um is cut into cells of equal
# size, nx across and ny up, with nx from the pitch that the region's row
# area and count give and ny from nx and the count. A cluster goes to the
# free place nearest each cell's centre, and a cell without one (over a
# macro) is skipped. Returns {name x y lower upper} per cluster in dbu, in
# grid order.
proc spare_positions {regions halo keepouts} {
    set block [ord::get_db_block]
    lassign [spare_layout 0] cells width
    set rows [spare_rows]
    set obstacles [spare_obstacles $halo $keepouts]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set places {}
    set taken {}
    foreach region $regions {
        lassign $region name x0 y0 x1 y1 count
        lassign [lmap value [list $x0 $y0 $x1 $y1] {$block micronsToDbu $value}] rx0 ry0 rx1 ry1

        set area [row_area $rows $row_height [list $rx0 $ry0 $rx1 $ry1]]
        set pitch [expr {sqrt($area / $count)}]
        set across [expr {max(1, min($count, round(($rx1 - $rx0) / $pitch)))}]
        set up [expr {int(ceil(double($count) / $across))}]
        set step_x [expr {double($rx1 - $rx0) / $across}]
        set step_y [expr {double($ry1 - $ry0) / $up}]
        puts [format "spares: region %s %.2f x %.2f um, rows %.0f um2, %d clusters planned, pitch %.2f um, %d across by %d up, cells %.2f x %.2f um" \
            $name [$block dbuToMicrons [expr {$rx1 - $rx0}]] [$block dbuToMicrons [expr {$ry1 - $ry0}]] \
            [expr {$area / 1e6}] $count [$block dbuToMicrons [expr {round($pitch)}]] $across $up \
            [$block dbuToMicrons [expr {round($step_x)}]] [$block dbuToMicrons [expr {round($step_y)}]]]

        for {set j 0} {$j < $up} {incr j} {
            for {set i 0} {$i < $across} {incr i} {
                set cell [list [expr {round($rx0 + $i * $step_x)}] [expr {round($ry0 + $j * $step_y)}] \
                    [expr {round($rx0 + ($i + 1) * $step_x)}] [expr {round($ry0 + ($j + 1) * $step_y)}]]
                set point [list [expr {round($rx0 + ($i + 0.5) * $step_x)}] [expr {round($ry0 + ($j + 0.5) * $step_y)}]]
                set place [nearest_free_place $point $cell $width $rows $obstacles $taken]
                if {$place eq ""} {
                    puts "spares: region $name cell $i $j has no free place, skipped"
                    continue
                }
                lassign $place x y
                lappend places [list $name {*}$place]
                lappend taken [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
            }
        }
    }
    return $places
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------
# Every input on the cluster's own tie net, outputs left open. The gates
# and the tie are dont_touch, and so is the tie net, so that repair never
# sizes, buffers or uses them. The flops stay free of dont_touch, because
# the tree builder stops on a dont_touch register.
proc create_spare_cluster {cluster place} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $place x y lower upper
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set net [odb::dbNet_create $block [spare_tie_net $cluster]]
    lassign [spare_layout $cluster] cells width
    set insts {}
    foreach cell $cells {
        lassign $cell name master row offset
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [expr {$row ? $upper : $lower}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || [string match TIE* $master]} {
                $iterm connect $net
            }
        }
        if {![string match DFF* $master]} {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
    }
    $net setDoNotTouch 1
    return $insts
}

proc insert_spare_clusters {regions halo keepouts} {
    set block [ord::get_db_block]
    set places [spare_positions $regions $halo $keepouts]
    set cluster 0
    foreach place $places {
        lassign $place region x y lower upper
        create_spare_cluster $cluster [list $x $y $lower $upper]
        puts [format "spares: cluster %02d in %s at %.3f %.3f um, rows %s and %s" $cluster $region \
            [$block dbuToMicrons $x] [$block dbuToMicrons $y] $lower $upper]
        incr cluster
    }
    return $cluster
}

# Spare instances by cluster, from their names
proc spare_clusters {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
            dict lappend clusters [scan $cluster %d] $inst
        }
    }
    return $clusters
}

# --------------------------------------------------------------------------
# Timing gates: tied spare clocks among the unclocked pins
# --------------------------------------------------------------------------
# A spare flop's clock is tied low, so check_setup lists its clock pin as
# an unclocked register pin. Exactly those pins are dropped, where the pin
# belongs to a spare flop and sits on its own cluster's tie net; every
# other finding stands. Returns the findings that are left.
proc is_tied_spare_clock {name} {
    if {![regexp {^(spare_([0-9]+)_flop[0-9]+)/CLK$} $name -> inst_name cluster]} { return 0 }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![string match DFF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    set cluster [scan $cluster %d]
    if {$net eq "NULL" || [$net getName] ne [spare_tie_net $cluster]} { return 0 }
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    expr {$drivers eq [list [spare_tie_inst $cluster]]}
}

proc drop_spare_clocks {findings} {
    set kept {}
    set dropped 0
    set lines [split $findings \n]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {unclocked register/latch pin} $line]} {
            lappend kept $line
            continue
        }
        set others {}
        while {$i + 1 < [llength $lines] && [regexp {^\s+(\S+)\s*$} [lindex $lines $i+1] -> pin]} {
            incr i
            if {[is_tied_spare_clock $pin]} {
                incr dropped
            } else {
                lappend others [lindex $lines $i]
            }
        }
        if {[llength $others]} {
            lappend kept "Warning: There are [llength $others] unclocked register/latch pins." {*}$others
        }
    }
    puts "spares: $dropped tied spare clock pins dropped from the unclocked findings"
    return [join $kept \n]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# Each memory's clock gate goes beside its clock pin at detailed placement,
# so a box of the gate limit's size outside the halo at each such pin is
# kept free of clusters. Boxes {x0 y0 x1 y1} in um.
proc memory_gate_keepouts {halo limit} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach pair [memory_gate_pins] {
        set iterm [lindex $pair 1]
        lassign [box_middle [$iterm getBBox]] pin_x pin_y
        set macro [[$iterm getInst] getBBox]
        set pin_x [$block dbuToMicrons $pin_x]
        set pin_y [$block dbuToMicrons $pin_y]
        if {$pin_x > [$block dbuToMicrons [expr {([$macro xMin] + [$macro xMax]) / 2}]]} {
            set face [$block dbuToMicrons [$macro xMax]]
            lappend keepouts [list $face [expr {$pin_y - $limit / 2}] [expr {$face + $halo + $limit}] [expr {$pin_y + $limit / 2}]]
        } else {
            set face [$block dbuToMicrons [$macro xMin]]
            lappend keepouts [list [expr {$face - $halo - $limit}] [expr {$pin_y - $limit / 2}] $face [expr {$pin_y + $limit / 2}]]
        }
    }
    return $keepouts
}

# Counts of a total shared over regions {name x0 y0 x1 y1} by their row
# area, largest remainders first, as regions {name x0 y0 x1 y1 count}
proc share_by_row_area {regions total} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [spare_rows]
    set areas {}
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        lassign [lmap value [list $x0 $y0 $x1 $y1] {$block micronsToDbu $value}] rx0 ry0 rx1 ry1
        lappend areas [row_area $rows $row_height [list $rx0 $ry0 $rx1 $ry1]]
    }
    set sum [tcl::mathop::+ {*}$areas]
    set counts [lmap area $areas {expr {int($total * $area / $sum)}}]
    set order [lsort -real -decreasing -indices [lmap area $areas count $counts {
        expr {$total * $area / $sum - $count}
    }]]
    set left [expr {$total - [tcl::mathop::+ {*}$counts]}]
    foreach index [lrange $order 0 [expr {$left - 1}]] {
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    lmap region $regions count $counts { concat $region $count }
}

# --------------------------------------------------------------------------
# Floorplan check items
# --------------------------------------------------------------------------
# Nets that a clock reaches from its ports, through buffers, inverters and
# clock gates
proc clock_nets {clock_ports} {
    set block [ord::get_db_block]
    set pending {}
    foreach port $clock_ports {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}

# Cells met on the way from each scan input to its scan output, through
# scan flops (SI to QN), buffers, inverters and any spare in the way. The
# walk also follows a scan flop's functional loads through buffers, so an
# ECO's used spares (a dict by name) are neither met nor walked through.
proc spares_in_chains {scan_ins {used {}}} {
    set block [ord::get_db_block]
    set met {}
    foreach scan_in $scan_ins {
        set pending [list [[$block findBTerm $scan_in] getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[dict exists $used [$inst getName]]} continue
                set spare [is_spare $inst]
                if {$spare} { dict set met [$inst getName] $scan_in }
                if {$spare || ($pin eq "SI" && [string match SDF* $master]) || [regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                    }
                }
            }
        }
    }
    return $met
}

# Every spare item, through the level's own verdict proc. The number of
# clusters may differ from the planned count by slack. from_def says that
# the layout came from a DEF, which holds no dont_touch marks. used_table
# names an ECO's table of used spares: those are held to the table and the
# rest to the items of an unused spare.
proc check_spares {regions halo keepouts slack reach clock_ports scan_ins from_def {used_table ""}} {
    set block [ord::get_db_block]
    set used {}
    set table_faults {}
    if {$used_table ne ""} {
        lassign [read_spares_used $used_table] used table_faults
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set places [spare_positions $regions $halo $keepouts]
    set clusters [spare_clusters]
    set planned [tcl::mathop::+ {*}[lmap region $regions {lindex $region end}]]

    # Count and mix
    set wrong_mix {}
    dict for {cluster insts} $clusters {
        lassign [spare_layout $cluster] cells width
        set expected [lsort [lmap cell $cells {list [lindex $cell 0] [lindex $cell 1]}]]
        set found [lsort [lmap inst $insts {list [$inst getName] [[$inst getMaster] getName]}]]
        if {$found ne $expected} { lappend wrong_mix [format %02d $cluster] }
    }
    verdict spare_count [expr {[dict size $clusters] == [llength $places] && abs([llength $places] - $planned) <= $slack
                               && ![llength $wrong_mix]}] \
        "[dict size $clusters] clusters, [llength $places] grid places, $planned planned within $slack, [llength $wrong_mix] with another mix [lrange $wrong_mix 0 4]"

    # Place, fixed, dont_touch
    set moved {}
    set loose {}
    for {set cluster 0} {$cluster < [llength $places]} {incr cluster} {
        lassign [lindex $places $cluster] region x y lower upper
        lassign [spare_layout $cluster] cells width
        foreach cell $cells {
            lassign $cell name master row offset
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend moved "$name missing"
                continue
            }
            set orient [expr {$row ? $upper : $lower}]
            lassign [$inst getLocation] at_x at_y
            if {$at_x != $x + $offset || $at_y != $y + $row * $row_height || [$inst getOrient] ne $orient} {
                lappend moved [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $name \
                    [$block dbuToMicrons $at_x] [$block dbuToMicrons $at_y] [$inst getOrient] \
                    [$block dbuToMicrons [expr {$x + $offset}]] [$block dbuToMicrons [expr {$y + $row * $row_height}]] $orient]
            }
            set touch_ok [expr {$from_def || [$inst isDoNotTouch] == ![string match DFF* $master]}]
            if {[$inst getPlacementStatus] ne "FIRM" || !$touch_ok} {
                lappend loose "$name [$inst getPlacementStatus][expr {$touch_ok ? {} : { dont_touch wrong}}]"
            }
        }
        set net [$block findNet [spare_tie_net $cluster]]
        if {!$from_def && $net ne "NULL" && ![$net isDoNotTouch]} { lappend loose "[spare_tie_net $cluster] not dont_touch" }
    }
    verdict spare_place [expr {![llength $moved]}] \
        "[llength $places] clusters against their grid places, [llength $moved] cells off [lrange $moved 0 1]"
    verdict spare_fixed [expr {![llength $loose]}] \
        "spares FIXED, gates, ties and tie nets dont_touch, flops free of it: [llength $loose] otherwise [lrange $loose 0 2]"

    # Inputs tied, outputs open, flavor
    set untied {}
    set loaded {}
    set flavor {}
    set spares 0
    set unused 0
    dict for {cluster insts} $clusters {
        set tie_net [spare_tie_net $cluster]
        foreach inst $insts {
            incr spares
            if {![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} { lappend flavor [$inst getName] }
            if {[dict exists $used [$inst getName]]} continue
            incr unused
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || [$net getName] ne $tie_net} { lappend untied $pin }
                    continue
                }
                if {[$inst getName] eq [spare_tie_inst $cluster]} {
                    if {$net eq "NULL" || [$net getName] ne $tie_net} { lappend untied $pin }
                    continue
                }
                if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
                    lappend loaded $pin
                }
            }
        }
        set net [$block findNet $tie_net]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![string match "[spare_prefix $cluster]*" [[$iterm getInst] getName]]} {
                    lappend untied "$tie_net reaches [[$iterm getInst] getName]"
                }
            }
        }
    }
    verdict spare_ties [expr {![llength $untied]}] \
        "$unused [expr {$used_table eq "" ? "spares" : "unused spares"}], every input on its cluster's tie net: [llength $untied] pins otherwise [lrange $untied 0 2]"
    verdict spare_open [expr {![llength $loaded]}] "[llength $loaded] spare outputs loaded [lrange $loaded 0 2]"

    # Used spares: each listed pin on its listed net, every other pin as
    # the spare stage left it
    if {$used_table ne ""} {
        set wrong $table_faults
        set listed 0
        set kept 0
        dict for {name entry} $used {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_} $name -> cluster]} {
                lappend wrong "$name missing or no spare"
                continue
            }
            set cluster [scan $cluster %d]
            set tie_net [spare_tie_net $cluster]
            if {[[$inst getMaster] getName] ne [dict get $entry cell]} {
                lappend wrong "$name is [[$inst getMaster] getName], listed as [dict get $entry cell]"
            }
            set pins [dict get $entry pins]
            foreach pin [dict keys $pins] {
                if {[$inst findITerm $pin] eq "NULL"} { lappend wrong "$name has no pin $pin" }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                set on [expr {$net eq "NULL" ? "open" : [string map {\\ ""} [$net getName]]}]
                if {[dict exists $pins $pin]} {
                    incr listed
                    if {$on ne [dict get $pins $pin]} { lappend wrong "$name/$pin on $on, listed on [dict get $pins $pin]" }
                    continue
                }
                incr kept
                if {[$iterm isInputSignal] || $name eq [spare_tie_inst $cluster]} {
                    if {$on ne $tie_net} { lappend wrong "$name/$pin on $on, not listed" }
                } elseif {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
                    lappend wrong "$name/$pin loaded, not listed"
                }
            }
        }
        verdict spare_used [expr {[dict size $used] > 0 && ![llength $wrong]}] \
            "[dict size $used] used spares in [file tail $used_table], $listed pins listed and $kept others: [llength $wrong] not as listed or placed [lrange $wrong 0 2]"
    }
    verdict spare_vt [expr {$spares > 0 && ![llength $flavor]}] "$spares spares, [llength $flavor] not RVT [lrange $flavor 0 2]"

    # Scan chains and clock trees
    set in_chains [spares_in_chains $scan_ins $used]
    set scan_masters [lmap inst [concat {*}[dict values $clusters]] {
        expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]
    verdict spare_scan [expr {![dict size $in_chains] && ![llength $scan_masters]}] \
        "chains traced from [llength $scan_ins] scan inputs meet [dict size $in_chains] spares\
         [lrange [dict keys $in_chains] 0 2]; [llength $scan_masters] spares are scan flops"
    set clocked {}
    set nets [clock_nets $clock_ports]
    foreach inst [concat {*}[dict values $clusters]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
                lappend clocked "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict spare_clock [expr {![llength $clocked]}] \
        "spare pins on the [dict size $nets] nets of the clock trees from [join $clock_ports {, }]: [llength $clocked] [lrange $clocked 0 2]"

    # Reach: each register of the level to the nearest centre of the
    # clusters as placed
    set centres {}
    dict for {cluster insts} $clusters {
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    set worst 0.0
    set farthest ""
    set registers 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        incr registers
        lassign [box_middle [$inst getBBox]] rx ry
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($rx - $cx, $ry - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
    set worst [$block dbuToMicrons [expr {round($worst)}]]
    verdict spare_reach [expr {$registers > 0 && [llength $centres] > 0 && $worst <= $reach}] \
        [format "%d registers, farthest %.1f um from a cluster's centre (%s), at most %.1f" \
            $registers $worst [string map {\\ ""} $farthest] $reach]
}

# An ECO's table of used spares (instance,cell,pin,net,bit,role after a
# comment and a header line) as a dict by instance of {cell CELL pins
# {PIN NET ..}}, and the faults of the table itself
proc read_spares_used {file} {
    if {![file readable $file]} {
        return [list {} [list "$file not readable"]]
    }
    set used {}
    set faults {}
    set channel [open $file r]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match #* $line] || $line eq "instance,cell,pin,net,bit,role"} continue
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            lappend faults "line $number has [llength $fields] fields"
            continue
        }
        lassign $fields name cell pin net
        if {[dict exists $used $name pins $pin] && [dict get $used $name pins $pin] ne $net} {
            lappend faults "$name/$pin listed on two nets"
        }
        if {[dict exists $used $name cell] && [dict get $used $name cell] ne $cell} {
            lappend faults "$name listed as two cells"
        }
        dict set used $name cell $cell
        dict set used $name pins $pin $net
    }
    close $channel
    if {![dict size $used] && ![llength $faults]} {
        lappend faults "no rows in $file"
    }
    return [list $used $faults]
}

# --------------------------------------------------------------------------
# Spares in a DEF
# --------------------------------------------------------------------------
# The DEF of another level, read as text: its design name, its units, its
# die box and every component whose name matches a pattern, as
# {name {master x y orient status}} in the DEF's units
proc read_def_components {file pattern} {
    set result [dict create design "" units 1000 die {} components {}]
    set components {}
    set channel [open $file r]
    set inside 0
    set entry ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design]} { dict set result design $design }
            if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} { dict set result units $units }
            if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
                dict set result die [list $x0 $y0 $x1 $y1]
            }
            if {[regexp {^COMPONENTS\s+\d+} $line]} { set inside 1 }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} break
        append entry " " $line
        if {[string first ";" $line] < 0} continue
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} {
            set name [string map {\\ ""} $name]
            if {[string match $pattern $name]} {
                if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> status x y orient]} {
                    dict set components $name [list $master $x $y $orient $status]
                } else {
                    dict set components $name [list $master {} {} {} UNPLACED]
                }
            }
        }
        set entry ""
    }
    close $channel
    if {!$inside} {
        error "read_def_components: $file has no COMPONENTS section"
    }
    dict set result components $components
    return $result
}

# A box {x0 y0 x1 y1} inside a block of size width x height, seen from the
# level above, where the block stands at {x y} in orientation orient (DEF
# names N, FS, FN, S)
proc box_in_parent {box width height x y orient} {
    lassign $box x0 y0 x1 y1
    switch $orient {
        N  { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        FS { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        FN { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        S  { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
        default { error "box_in_parent: orientation $orient" }
    }
}

# Orientation of a cell of a block, seen from the level above
proc orient_in_parent {cell block} {
    set bits {N 0 FS 1 FN 2 S 3}
    set names {0 N 1 FS 2 FN 3 S}
    dict get $names [expr {[dict get $bits $cell] ^ [dict get $bits $block]}]
}

# DEF orientation names of the database's
proc def_orient {orient} { dict get {R0 N MX FS MY FN R180 S} $orient }
