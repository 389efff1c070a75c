# ==========================================================================
# released_bench.tcl: revision B's top bench on the ECO's RTL
# ==========================================================================

package require json

lassign $argv eco_design released_design expect_file out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set eco      [json::json2dict [read_text $eco_design]]
set released [json::json2dict [read_text $released_design]]
set bench    [dict get $released bench]
set period   [dict get [lindex [dict get $released clocks] 0] period_ns]

# A run that fails must fail first on a rule that the ECO changed. The
# message that the error line names last is the one seen: an error report
# with bits 15:8 not 0, or REVISION at 0x0000_0105. Revision B never sends
# either.
set described {(error report code \d+ type \d+|read-back address 0x([0-9a-f]{2}) value 0x([0-9a-f]{8}) unknown \d|total epoch \d+ sum \d+ error \d) \(tuser \d tdata ([0-9a-f]{16})\)}

proc changed_rule {line} {
    set matches [regexp -all -inline -- $::described $line]
    if {[llength $matches] == 0} {
        return 0
    }
    lassign [lrange $matches end-4 end] whole text address value tdata
    if {[string match {error report*} $text]} {
        return [expr {[string range $tdata 12 13] ne "00"}]
    }
    return [expr {$address eq "0a" && $value eq "00000105"}]
}

# --------------------------------------------------------------------------
# File list: cell and memory models, the ECO's RTL, the released bench
# --------------------------------------------------------------------------
file mkdir $out_dir
set channel [open [file join $out_dir bench.f] w]
foreach file [concat $env(MODELS) [dict get $eco files] [dict get $bench files]] {
    puts $channel $file
}
close $channel

# --------------------------------------------------------------------------
# Expected outcomes
# --------------------------------------------------------------------------
set expected [dict create]
foreach line [split [read_text $expect_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(PASS|FAIL)\s*(.*)$} $line -> run outcome pattern]} {
        puts "FAIL  released bench: unreadable line in $expect_file: $line"
        exit 1
    }
    dict set expected $run [list $outcome [string trim $pattern]]
}

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
set rows {}
foreach plusargs [dict get $bench plusargs] {
    set run [string map {+ ""} [join $plusargs ,]]
    set log [file join $out_dir [string map {= _ , _} $run].log]
    set status [catch {exec sh -c "$env(SIMULATE) $plusargs +period_ns=$period > $log 2>&1"}]

    set lines [split [string trimright [read_text $log]] \n]
    set first_error ""
    foreach line $lines {
        if {[regexp {^ERROR|\$error|[Aa]ssertion failed} $line]} {
            set first_error $line
            break
        }
    }
    set passed [expr {!$status && [lindex $lines end] eq "BENCH PASS"
                      && [lsearch -exact $lines "BENCH FAIL"] < 0 && $first_error eq ""}]
    if {!$passed && $first_error eq ""} {
        set first_error "no error line, log ends: [lindex $lines end]"
    }
    lappend rows [list $run [expr {$passed ? "PASS" : "FAIL"}] $first_error]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set table [open [file join $out_dir table.txt] w]
foreach channel [list stdout $table] {
    puts $channel [format "%-22s %-7s %s" run outcome "first error"]
    foreach row $rows {
        lassign $row run outcome first_error
        puts $channel [string trimright [format "%-22s %-7s %s" $run $outcome $first_error]]
    }
}
close $table

# --------------------------------------------------------------------------
# Against the expectations
# --------------------------------------------------------------------------
set misses 0
foreach row $rows {
    lassign $row run outcome first_error
    if {![dict exists $expected $run]} {
        puts "FAIL  released bench $run: no expected outcome in $expect_file"
        incr misses
        continue
    }
    lassign [dict get $expected $run] expected_outcome pattern
    dict unset expected $run
    if {$outcome ne $expected_outcome} {
        puts "FAIL  released bench $run: $outcome, expected $expected_outcome"
        incr misses
    } elseif {$outcome eq "FAIL" && ![regexp -- $pattern $first_error]} {
        puts "FAIL  released bench $run: first error does not match {$pattern}"
        incr misses
    } elseif {$outcome eq "FAIL" && ![changed_rule $first_error]} {
        puts "FAIL  released bench $run: first error is not on a changed rule"
        incr misses
    }
}
foreach run [dict keys $expected] {
    puts "FAIL  released bench $run: expected in $expect_file, but not a run of $released_design"
    incr misses
}

if {$misses > 0} {
    exit 1
}
puts "PASS  released bench on the ECO's RTL: [llength $rows] runs as expected"
