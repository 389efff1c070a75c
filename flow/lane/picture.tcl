# ==========================================================================
# picture.tcl: picture of the placed lane
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $results/9_placed.def

# Cells, macros and pins; the supply straps would hide the cells
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
