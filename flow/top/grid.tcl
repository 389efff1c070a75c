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
# The memories' supply pins are M4 rails, met by M5 straps of their own.
# The cache banks' grid also carries M6 and M7 straps of its own, denser
# than the core grid's, up to the core grid's M8.
# The masters are found by query: the cache banks are the blocks under the
# cache, the FIFO memories every other block but the lane.
proc memory_masters {which} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $::lane_master} continue
        set bank [string match $::bank_cache [string map {\\ ""} [$inst getName]]]
        if {($which eq "banks") == $bank} { lappend masters [$master getName] }
    }
    if {![llength $masters]} {
        error "grid.tcl: no $which found"
    }
    lsort -unique $masters
}
set bank_masters [memory_masters banks]
set fifo_masters [memory_masters fifos]
if {[llength [lsearch -all -inline -exact $fifo_masters [lindex $bank_masters 0]]]} {
    error "grid.tcl: the cache banks and the FIFO memories share the master [lindex $bank_masters 0]"
}
puts "grid: cache banks $bank_masters, FIFO memories $fifo_masters"

define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $fifo_masters \
    -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
lassign $memory_straps layer width spacing pitch offset
add_pdn_stripe -grid fifos -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters \
    -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
foreach {layer width spacing pitch offset} $bank_straps {
    add_pdn_stripe -grid banks -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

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
