# ==========================================================================
# floorplan.tcl: lane outline, rows, tracks and routing layers
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Views and netlist
set read_physical 1
source $common_dir/views.tcl
read_verilog $results/synth/$design.v
link_design $design
read_constraints $lane_sdc
source $platform/setRC.tcl

# Outline
set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 2_floorplan
