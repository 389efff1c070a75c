# ==========================================================================
# gate.tcl: placed-stage gate for constraints, macros and supplies
# ==========================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spares.tcl]
set stage $::env(GATE_STAGE)
set sdc   $::env(GATE_SDC)

# A constraint that matches nothing stops open_stage
open_stage $stage $sdc
estimate_parasitics -placement

set faults {}

# --------------------------------------------------------------------------
# Unconstrained endpoints and untimed ports
# --------------------------------------------------------------------------
# The spare flops' tied clock pins are the only findings let through
with_output_to_variable findings { check_setup -verbose }
set findings [drop_spare_clocks $findings]
if {[string trim $findings] ne ""} {
    lappend faults "constraints: [string trim $findings]"
}

# --------------------------------------------------------------------------
# Macros: placed, fixed, on the grid, inside the core, apart
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid != 0} {
            lappend faults "macro $name: corner $coordinate off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies: every power and ground pin on a net
# --------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$loose > 10} {
    lappend faults "[expr {$loose - 10}] more unconnected supply pins"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
puts "gate $design $stage: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $faults]} {
    foreach fault $faults {
        puts "GATE FAIL $fault"
    }
    exit 1
}
puts "GATE PASS"
