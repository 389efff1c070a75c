# ==========================================================================
# picture.tcl: the decoder's area of the ECO's top, new cells marked
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $results/final.def

# The window holds every new cell with a margin, in um
set margin 6.0
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        lappend new_cells $inst
    }
}
set boxes [lmap inst $new_cells {$inst getBBox}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / 1000.0 - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / 1000.0 - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / 1000.0 + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / 1000.0 + $margin}]

foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 0
}
puts "picture: [llength $new_cells] new cells in [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1]"
# Cells alone: the wires over this dense part of the hub would hide them
save_image -resolution 0.05 -area [list $x0 $y0 $x1 $y1] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
