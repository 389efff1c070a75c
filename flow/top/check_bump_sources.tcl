# ==========================================================================
# check_bump_sources.tcl: IR sources on M9 straps of their rail
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

set input $::env(CHECK_INPUT)
set config $::env(SOURCES_CONFIG)
set read_timing 0
if {[file extension $input] eq ".def"} {
    set read_physical 1
    source $common_dir/views.tcl
    read_def $input
} else {
    source $common_dir/views.tcl
    read_db $input
}
set block [ord::get_db_block]
proc um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }

# --------------------------------------------------------------------------
# Sources of the configuration's [power] table
# --------------------------------------------------------------------------
set channel [open $config r]
set text [read $channel]
close $channel
set table ""
regexp {(?:^|\n)\[power\]\n(.*?)(?:\n\[|$)} $text -> table

set sources {}
set entry {\[\s*"([^"]*)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
foreach {-> net list} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:[^\[\]]|\[[^\]]*\])*)\]} $table] {
    foreach {-> layer x y} [regexp -all -inline $entry $list] {
        dict lappend sources $net [list $layer $x $y]
    }
}

# --------------------------------------------------------------------------
# Straps of each listed net on the top supply layer
# --------------------------------------------------------------------------
set supply_top [lindex $supply_layers end]
set straps {}
dict for {net points} $sources {
    dict set straps $net {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} continue
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_top} continue
            dict lappend straps $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}

# --------------------------------------------------------------------------
# Each source against its own net's straps
# --------------------------------------------------------------------------
set failures 0
foreach net {VDD VSS} {
    if {![dict exists $sources $net]} {
        puts "FAIL  bump sources: $config lists no source for $net"
        incr failures
    }
}

set counts {}
dict for {net points} $sources {
    set off 0
    foreach point $points {
        lassign $point layer x y
        set found 0
        if {$layer eq $supply_top} {
            foreach strap [dict get $straps $net] {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} {
            incr off
            if {$off <= 5} {
                puts [format "FAIL  bump sources: %s source %s %.3f %.3f lies on no %s strap of %s" \
                    $net $layer $x $y $supply_top $net]
            }
        }
    }
    incr failures $off
    lappend counts "[llength $points] $net sources, $off off their straps"
}

set summary "[expr {[llength $counts] ? [join $counts {; }] : {no sources}}] ($config on $input)"
if {$failures} {
    puts "FAIL  bump sources: $summary"
    exit 1
}
puts "PASS  bump sources: $summary"
