# ==========================================================================
# run.tcl: the top bench at two core periods, against release 1.5's bench
# ==========================================================================
# Usage: tclsh run.tcl DESIGN_JSON OUT_DIR
#
# For every run of the design's bench list:
#   released  release 1.5's bench at +period_ns=1.0
#   same      the bench of this tree at +period_ns=1.0
#   fast      the bench of this tree at +period_ns=$FAST_PERIOD
# The "same" log, less its one line that states the clocks, must equal the
# "released" log line for line. The "fast" run must pass, and its clocks
# line must show clk_core at the fast period, clk_fab at 1.333 ns and
# resets of 16 ns.
#
# Environment:
#   MODELS        cell and memory models, ahead of the design's files
#   SIMULATE      the simulator's command, with @LIST@ for the file list
#   RELEASED_MAP  path=replacement pairs: the released bench's files
#   REVISED_MAP   path=replacement pairs for this tree's runs (a planted
#                 fault's copy); may be empty
#   RUNS          runs to make, as named in the table (all if empty)
#   FAST_PERIOD   the faster core period in ns
# Exit status 0 only if every run was made and every comparison held.

package require json

lassign $argv design_json out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_list {path files} {
    set channel [open $path w]
    puts $channel [join $files \n]
    close $channel
}

proc mapped {files pairs} {
    set result {}
    foreach file $files {
        foreach pair $pairs {
            lassign [split $pair =] from to
            if {$file eq $from} {
                set file $to
            }
        }
        lappend result $file
    }
    return $result
}

foreach name {MODELS SIMULATE RELEASED_MAP FAST_PERIOD} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL  bench periods: $name is not set"
        exit 1
    }
}
set revised_map [expr {[info exists env(REVISED_MAP)] ? $env(REVISED_MAP) : ""}]
set wanted      [expr {[info exists env(RUNS)] ? $env(RUNS) : ""}]
set fast        $env(FAST_PERIOD)

set design [json::json2dict [read_text $design_json]]
set bench  [dict get $design bench]
set files  [concat $env(MODELS) [dict get $design files] [dict get $bench files]]
file mkdir $out_dir
foreach pair $env(RELEASED_MAP) {
    lassign [split $pair =] from to
    if {[lsearch -exact $files $from] < 0 || ![file exists $to]} {
        puts "FAIL  bench periods: released file $to for $from is missing, or $from is not in the list"
        exit 1
    }
}
write_list [file join $out_dir released.f] [mapped $files $env(RELEASED_MAP)]
write_list [file join $out_dir revised.f]  [mapped $files $revised_map]

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
proc simulate {list plusargs log} {
    set command [string map [list @LIST@ $list] $::env(SIMULATE)]
    set status [catch {exec sh -c "$command $plusargs > $log 2>&1"}]
    set lines [split [string trimright [read_text $log] \n] \n]
    set passed [expr {!$status && [lindex $lines end] eq "BENCH PASS"
                      && [lsearch -exact $lines "BENCH FAIL"] < 0}]
    return [list $passed $lines]
}

set clocks_pattern {^0\.000 ns start: clocks: clk_core ([0-9.]+) ns, clk_fab ([0-9.]+) ns \(.*\), resets ([0-9.]+) ns, shift clocks ([0-9.]+) ns, }

# the one clocks line of a log, and the log without it
proc split_clocks {lines} {
    set found [lsearch -all -regexp $lines $::clocks_pattern]
    if {[llength $found] != 1} {
        return [list "" $lines [llength $found]]
    }
    set index [lindex $found 0]
    return [list [lindex $lines $index] [lreplace $lines $index $index] 1]
}

proc clocks_as {line core fabric reset shift} {
    if {![regexp $::clocks_pattern $line -> c f r s]} {
        return 0
    }
    return [expr {abs($c - $core) < 1e-6 && abs($f - $fabric) < 1e-6 && abs($r - $reset) < 1e-6
                  && abs($s - $shift) < 1e-6}]
}

set rows   {}
set misses 0
foreach plusargs [dict get $bench plusargs] {
    set run [string map {+ "" " " ,} $plusargs]
    if {$wanted ne "" && [lsearch -exact $wanted $run] < 0} {
        continue
    }
    set stem [string map {= _ , _} $run]
    lassign [simulate [file join $out_dir released.f] "$plusargs +period_ns=1.0" \
                 [file join $out_dir ${stem}_released.log]] released_pass released_lines
    lassign [simulate [file join $out_dir revised.f] "$plusargs +period_ns=1.0" \
                 [file join $out_dir ${stem}_same.log]] same_pass same_lines
    lassign [simulate [file join $out_dir revised.f] "$plusargs +period_ns=$fast" \
                 [file join $out_dir ${stem}_fast.log]] fast_pass fast_lines

    # at 1.0 ns: line for line, once the clocks line is taken out
    lassign [split_clocks $same_lines] same_clocks same_rest same_count
    set same "same"
    if {$same_count != 1} {
        set same "differs: $same_count clocks lines"
    } elseif {![clocks_as $same_clocks 1.0 1.333 16.0 10.0]} {
        set same "differs: clocks line $same_clocks"
    } elseif {[llength $released_lines] < 2} {
        set same "differs: released log has [llength $released_lines] lines"
    } else {
        set count [expr {max([llength $released_lines], [llength $same_rest])}]
        for {set n 0} {$n < $count} {incr n} {
            set a [lindex $released_lines $n]
            set b [lindex $same_rest $n]
            if {$a ne $b} {
                set same "differs at line [expr {$n + 1}]: released {$a}, now {$b}"
                break
            }
        }
    }

    # at the fast period: a pass, with the clocks as stated
    lassign [split_clocks $fast_lines] fast_clocks fast_rest fast_count
    set fast_result [expr {$fast_pass ? "PASS" : "FAIL"}]
    if {$fast_count != 1 || ![clocks_as $fast_clocks $fast 1.333 16.0 10.0]} {
        set fast_result "FAIL (clocks line: $fast_clocks)"
    } elseif {!$fast_pass} {
        set error [lsearch -inline -regexp $fast_lines {^ERROR}]
        set fast_result "FAIL ([expr {$error ne "" ? $error : [lindex $fast_lines end]}])"
    }

    if {$same ne "same" || $fast_result ne "PASS"} {
        incr misses
    }
    lappend rows [list $run [expr {$released_pass ? "PASS" : "FAIL"}] $same $fast_result]
}

if {[llength $rows] == 0} {
    puts "FAIL  bench periods: no run of $design_json matches {$wanted}"
    exit 1
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set table [open [file join $out_dir table.txt] w]
foreach channel [list stdout $table] {
    puts $channel "design $design_json, released bench at 1.0 ns, this bench at 1.0 and $fast ns"
    puts $channel [format "%-18s %-9s %-10s %s" run released "at 1.0 ns" "at $fast ns"]
    foreach row $rows {
        lassign $row run released same fast_result
        puts $channel [format "%-18s %-9s %-10s %s" $run $released \
                           [expr {$same eq "same" ? "same" : "DIFFERS"}] $fast_result]
        if {$same ne "same"} {
            puts $channel "    $run at 1.0 ns $same"
        }
    }
}
close $table

if {$misses > 0} {
    puts "FAIL  bench periods: $misses of [llength $rows] runs differ at 1.0 ns or fail at $fast ns"
    exit 1
}
puts "PASS  bench periods: [llength $rows] runs as released at 1.0 ns and passing at $fast ns"
