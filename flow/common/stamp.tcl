#!/usr/bin/env tclsh
# ==========================================================================
# stamp.tcl: rewrite a stage stamp when its inputs' content changes
# ==========================================================================

# Usage: stamp.tcl STAMP FILE.. [-- WORD..]; the words (settings that do
# not live in a file) count as inputs too.
set stamp [lindex $argv 0]
set rest  [lrange $argv 1 end]
set split [lsearch -exact $rest --]
if {$split >= 0} {
    set files [lrange $rest 0 [expr {$split - 1}]]
    set words [lrange $rest [expr {$split + 1}] end]
} else {
    set files $rest
    set words {}
}

set lines [list "words $words"]
foreach file $files {
    if {![file isfile $file]} {
        puts stderr "stamp.tcl: missing input $file"
        exit 1
    }
    lappend lines "[lindex [exec sha256sum $file] 0] $file"
}
set text "[join $lines \n]\n"

set old ""
if {[file exists $stamp]} {
    set channel [open $stamp r]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $stamp.tmp $stamp
}
