# ==========================================================================
# bump_sources.tcl: IR sources of the sign-off configuration from the bumps
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
set read_timing 0
source $common_dir/views.tcl
read_db $results/final.odb
set config $::env(SOURCES_CONFIG)

set block [ord::get_db_block]
proc um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }

# --------------------------------------------------------------------------
# M9 straps of each rail
# --------------------------------------------------------------------------
set supply_top [lindex $supply_layers end]
set straps {}
foreach net {VDD VSS} {
    dict set straps $net {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        error "bump_sources.tcl: the layout has no net $net"
    }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_top} continue
            dict lappend straps $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {![llength [dict get $straps $net]]} {
        error "bump_sources.tcl: $net has no strap on $supply_top"
    }
}
proc centre {strap} { expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0} }

# --------------------------------------------------------------------------
# Bump arrays
# --------------------------------------------------------------------------
foreach {layer width spacing pitch offset} $grid_straps {
    if {$layer eq $supply_top} { set strap_pitch $pitch }
}
set vss_offset [expr {-$strap_pitch / 2}]
set half [expr {$bump_pad / 2}]

# The L's VDD array starts on the westmost VDD strap from which no pad of
# either array crosses the notch's west edge. pdngen stops the VSS strap
# beside that edge at the notch's top, so a VSS pad across it below the
# corner has no strap of its rail and feeds nothing. The rectangle's VDD
# array starts on the VDD strap that centres its columns best across the
# die's width.
set vdd_x ""
set strap_xs [lsort -real -unique [lmap strap [dict get $straps VDD] {centre $strap}]]
if {$outline_shape eq "L"} {
    foreach x $strap_xs {
        set clear 1
        for {set column $x} {$column < $notch_x + $bump_pitch} {set column [expr {$column + $bump_pitch}]} {
            foreach pad [list $column [expr {$column + $vss_offset}]] {
                if {abs($pad - $notch_x) < $half} { set clear 0 }
            }
        }
        if {$clear} {
            set vdd_x $x
            break
        }
    }
} else {
    set columns [expr {int(floor(($die_width - 2 * $half) / $bump_pitch)) + 1}]
    set centred [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
    set best ""
    foreach x $strap_xs {
        if {$x + $vss_offset - $half < 0} continue
        if {$best eq "" || abs($x - $centred) < $best} {
            set best [expr {abs($x - $centred)}]
            set vdd_x $x
        }
    }
}
if {$vdd_x eq ""} {
    error "bump_sources.tcl: no VDD strap starts a bump array that fits the outline"
}
set origins [dict create \
    VDD [list $vdd_x $bump_row] \
    VSS [list [expr {$vdd_x + $vss_offset}] [expr {$bump_row + $bump_pitch / 2}]]]

# A bump is the top's when its centre lies in the L and its pad within
# the die's outer edges, and the notch holds the fetch engine's own.
# Every bump of the top must find a strap of its rail under its pad.
proc in_notch {x y} {
    expr {$::outline_shape eq "L" && $x > $::notch_x && $y < $::notch_height}
}

set bumps {}
set sources {}
dict for {net origin} $origins {
    lassign $origin x0 y0
    set points {}
    set count 0
    for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$x - $half < 0 || $y - $half < 0 || [in_notch $x $y]} continue
            set under 0
            foreach strap [dict get $straps $net] {
                lassign $strap sx0 sy0 sx1 sy1
                set sx [centre $strap]
                if {$sx < $x - $half || $sx > $x + $half} continue
                for {set step 0} {$step < round($bump_pad / $source_step)} {incr step} {
                    set py [expr {$y - $half + ($step + 0.5) * $source_step}]
                    if {$py < $sy0 || $py > $sy1 || [in_notch $sx $py]} continue
                    lappend points [format {["%s", %.3f, %.3f]} $supply_top $sx $py]
                    incr under
                }
            }
            if {!$under} {
                error [format "bump_sources.tcl: the %s bump at %.1f %.1f has no %s strap of its rail under its pad" $net $x $y $supply_top]
            }
            incr count
        }
    }
    dict set bumps $net $count
    dict set sources $net $points
    puts [format "bump_sources: %s %d bumps from %.3f %.3f, %d source points" $net $count $x0 $y0 [llength $points]]
}

# --------------------------------------------------------------------------
# The configuration's [power] table
# --------------------------------------------------------------------------
# The table is written without blank lines, so it runs from its header to
# the first blank line; what stands around it is kept.
set channel [open $config r]
set text [read $channel]
close $channel
set table "\[power\]\n"
dict for {net points} $sources {
    append table "sources.$net = \[\n    [join $points ",\n    "],\n\]\n"
}
set start [string first "\n\[power\]\n" $text]
if {$start >= 0} {
    set end [string first "\n\n" $text $start+1]
    set after [expr {$end >= 0 ? [string range $text $end+1 end] : ""}]
    set text "[string range $text 0 $start]$table$after"
} else {
    append text "\n$table"
}
set channel [open $config.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $config.tmp $config
puts "bump_sources: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps written to $config"
