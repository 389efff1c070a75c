# ==========================================================================
# picture.tcl: picture of the placed or routed top
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set channel [open $::env(MACRO_LIST) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        read_lef [lindex $line 1]
    }
}
close $channel
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_placed"}]
read_def $::env(RESULTS)/$stage.def

# Cells, macros, pins and signal routes; the grid and the notch's
# blockages would hide them
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE)
