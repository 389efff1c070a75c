# ==========================================================================
# cell_models.tcl: run-time cell models for every threshold flavor
# ==========================================================================

# The kit's behavioral models come for RVT only. The LVT and SLVT cells have
# the same functions, so their models are copies with the flavor's suffix.
# The file is written under the build folder and never kept in the
# repository.
set source_dir [lindex $argv 0]
set output     [lindex $argv 1]

set files [lsort [glob $source_dir/asap7sc7p5t_*_RVT_*.v]]
lappend files $source_dir/empty.v

set rvt {}
foreach file $files {
    set channel [open $file r]
    append rvt [read $channel] \n
    close $channel
}

# Primitives once each, since every kit file repeats them, and the modules
# apart from them for the renamed copies
set primitives {}
set modules {}
set current {}
foreach line [split $rvt \n] {
    if {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
        set current $name
        set body {}
    }
    if {$current eq ""} {
        lappend modules $line
        continue
    }
    lappend body $line
    if {[regexp {^\s*endprimitive} $line]} {
        if {![dict exists $primitives $current]} {
            dict set primitives $current [join $body \n]
        }
        set current {}
    }
}
set modules [join $modules \n]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [dict values $primitives] \n]
foreach suffix {R L SL} {
    puts $channel [regsub -all {_ASAP7_75t_R\M} $modules "_ASAP7_75t_$suffix"]
}
close $channel
puts "cell_models: [llength $files] kit files, flavors R, L and SL, in $output"
