# ==========================================================================
# picture_routed.tcl: picture of the routed lane
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $results/final.def

# Cells, memories and signal routing; the supply straps would hide them
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
