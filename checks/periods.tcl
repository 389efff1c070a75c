# ==========================================================================
# periods.tcl: every clock period agrees with the constraints' one value
# ==========================================================================
# Usage: tclsh checks/periods.tcl PERIODS_SDC DESIGN_JSON... -- LIMITS_TOML...
# The periods come from PERIODS_SDC (core_period, fabric_period and
# shift_period, in ps). Each design file's clock entry and each limits
# file's functional and shift clock entries must give the same period in ns.
# A file that can't be read, a clock that is missing or a period that
# differs fails the check.
package require json

set separator [lsearch -exact $argv --]
if {$separator < 2} {
    puts "FAIL  periods: usage: periods.tcl PERIODS_SDC DESIGN_JSON... -- LIMITS_TOML..."
    exit 1
}
set periods_sdc [lindex $argv 0]
set designs     [lrange $argv 1 [expr {$separator - 1}]]
set limits      [lrange $argv [expr {$separator + 1}] end]
set failures 0
set checked  0

proc fail {text} {
    global failures
    puts "FAIL  periods: $text"
    incr failures
}

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        puts "FAIL  periods: can't read $path"
        exit 1
    }
    set text [read $channel]
    close $channel
    return $text
}

# The one value of each period, in ps
set values {}
foreach line [split [read_file $periods_sdc] \n] {
    if {[regexp {^set (core_period|fabric_period|shift_period) +([0-9]+)\s*$} $line -> name value]} {
        dict set values $name $value
    }
}
foreach name {core_period fabric_period shift_period} {
    if {![dict exists $values $name]} {
        puts "FAIL  periods: no '$name' in $periods_sdc"
        exit 1
    }
}
set expected [dict create clk_core [dict get $values core_period] clk_fab [dict get $values fabric_period]]

proc compare {where clock ns ps} {
    global checked
    incr checked
    if {abs($ns * 1000.0 - $ps) > 1e-6} {
        fail "$where: $clock at $ns ns, the constraints give $ps ps"
    }
}

# Design files: each clock port's period
foreach design $designs {
    set data [json::json2dict [read_file $design]]
    set found {}
    foreach clock [dict get $data clocks] {
        set port [dict get $clock port]
        if {![dict exists $expected $port]} {
            fail "$design: clock port $port has no period in $periods_sdc"
            continue
        }
        compare $design $port [dict get $clock period_ns] [dict get $expected $port]
        lappend found $port
    }
    if {"clk_core" ni $found} {
        fail "$design: no clk_core"
    }
}

# Limits files: [[timing.clock]] entries, by name and modes
foreach file $limits {
    set entries {}
    set inside 0
    set current {}
    foreach line [concat [split [read_file $file] \n] {{[end]}}] {
        if {[regexp {^\s*\[} $line]} {
            if {$inside} { lappend entries $current }
            set inside [regexp {^\s*\[\[timing\.clock\]\]} $line]
            set current {}
            continue
        }
        if {$inside && [regexp {^\s*(name|modes|period_ns)\s*=\s*(.*?)\s*(#.*)?$} $line -> key value]} {
            dict set current $key $value
        }
    }
    set functional 0
    foreach entry $entries {
        foreach key {name modes period_ns} {
            if {![dict exists $entry $key]} {
                fail "$file: a clock entry without $key"
                continue
            }
        }
        set name  [string trim [dict get $entry name] {"}]
        set modes [dict get $entry modes]
        set ns    [dict get $entry period_ns]
        if {[string match {*"shift"*} $modes]} {
            compare "$file shift" $name $ns [dict get $values shift_period]
        } elseif {[dict exists $expected $name]} {
            compare "$file func" $name $ns [dict get $expected $name]
            if {$name eq "clk_core"} { incr functional }
        } else {
            fail "$file: clock $name has no period in $periods_sdc"
        }
    }
    if {$functional != 1} {
        fail "$file: $functional functional clk_core entries, one expected"
    }
}

if {$failures || !$checked} {
    puts "FAIL  periods: $failures of $checked periods differ from $periods_sdc"
    exit 1
}
puts "PASS  periods: $checked periods in [llength $designs] design and [llength $limits] limits files equal $periods_sdc (clk_core [dict get $values core_period] ps)"
