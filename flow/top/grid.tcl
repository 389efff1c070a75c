# ==========================================================================
# grid.tcl: top grid from the rails to M9, joining memories and lanes
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_pins $top_sdc

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps over the top's own rows and across the
# memories, M7 across the lanes, and M8 and M9 from the bumps. M8 and M9
# carry the supply only, and its pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Above M6 the default via arrays break the deck: V6 cuts need 78 nm of
# pitch for their spacing rule, and M8 to M9 vias 114 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# The memories' supply pins are M4 rails, met by M5 straps of their own
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_64x64} \
    -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
lassign $memory_straps layer width spacing pitch offset
add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The lanes' supply pins are their M6 straps, met by M7 straps of their own
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
    -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
lassign $lane_straps layer width spacing pitch offset
add_pdn_stripe -grid lanes -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

# pdngen also pins the rails and straps where they meet the die's west
# edge. The supply enters from the bumps on M9 alone, so those shapes go.
set supply_top [lindex $supply_layers end]
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_top} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# M8 and M9 have no resistance in the platform, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 4_grid
