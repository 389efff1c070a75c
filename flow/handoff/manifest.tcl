#!/usr/bin/env tclsh
# ==========================================================================
# manifest.tcl: write or verify the hand-off folder's manifest
# ==========================================================================

# Usage: manifest.tcl write FOLDER FILE=STEP..
#        manifest.tcl verify FOLDER
# FILE is relative to the folder, and STEP is the script that made it.
set action [lindex $argv 0]
set folder [lindex $argv 1]
set entries [lrange $argv 2 end]
set manifest $folder/manifest.csv

proc fail {message} {
    puts stderr "manifest: $message"
    exit 1
}

proc checksum {file} {
    lindex [exec sha256sum $file] 0
}

# Every file under the folder but the manifest, relative to it
proc folder_files {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            foreach inner [folder_files $path] {
                lappend found [file tail $path]/$inner
            }
        } elseif {[file tail $path] ne "manifest.csv"} {
            lappend found [file tail $path]
        }
    }
    return [lsort $found]
}

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
if {$action eq "write"} {
    set commit [exec git rev-parse HEAD]
    set dirty [expr {[exec git status --porcelain] eq "" ? "no" : "yes"}]

    set rows [list "file,bytes,sha256,step,commit,dirty"]
    set listed {}
    set total 0
    foreach entry [lsort $entries] {
        lassign [split $entry =] file step
        if {![file isfile $folder/$file]} {
            fail "$folder/$file is missing"
        }
        set bytes [file size $folder/$file]
        incr total $bytes
        lappend rows [join [list $file $bytes [checksum $folder/$file] $step $commit $dirty] ,]
        lappend listed $file
    }
    foreach file [folder_files $folder] {
        if {$file ni $listed} {
            fail "$folder/$file is no hand-off file"
        }
    }

    set channel [open $manifest.tmp w]
    puts $channel [join $rows \n]
    close $channel
    file rename -force $manifest.tmp $manifest
    puts [format "manifest: %d files, %.1f MB, commit %s, working tree dirty: %s" \
        [llength $listed] [expr {$total / 1e6}] $commit $dirty]
    exit 0
}

# --------------------------------------------------------------------------
# Verify
# --------------------------------------------------------------------------
if {$action ne "verify"} {
    fail "unknown action '$action', write or verify"
}
if {![file isfile $manifest]} {
    fail "$manifest is missing"
}
set channel [open $manifest r]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

set problems {}
set listed {}
foreach line $lines {
    lassign [split $line ,] file bytes sum step commit dirty
    lappend listed $file
    if {![file isfile $folder/$file]} {
        lappend problems "$file is missing"
    } elseif {[file size $folder/$file] != $bytes || [checksum $folder/$file] ne $sum} {
        lappend problems "$file differs from the manifest"
    }
}
foreach file [folder_files $folder] {
    if {$file ni $listed} {
        lappend problems "$file is not in the manifest"
    }
}
foreach problem $problems {
    puts "FAIL  manifest: $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "PASS  manifest: [llength $listed] files match their size and checksum, commit $commit, dirty: $dirty"
