# ==========================================================================
# settings.tcl: top floorplan, pin, grid and placement settings
# ==========================================================================

set top_sdc   constraints/sie_top.sdc
set func_sdc  constraints/sie_top_func.sdc
set shift_sdc constraints/sie_top_shift.sdc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The L is built from the lane's abstract. Two lanes and a channel make the
# west half's width, and a lane and a corridor the south arm's height. The
# fetch engine's notch at the lower right keeps release 1.1's size, because
# that block abuts both of its edges; the notch moves west with the west
# half, in whole steps of the fetch pins' track pitch, so that every fetch
# pin keeps its place relative to the inside corner. The rows stop two rows
# short of the north edge, where the result pins on M5 would otherwise cut
# the top row's rails off from the M5 straps. Rows are 0.270 um and sites
# 0.054 um.
set site          asap7sc7p5t
set lane_master   sie_lane

proc lane_abstract_size {} {
    set channel [open $::env(MACRO_LIST) r]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[lindex $line 0] ne $::lane_master} continue
        set channel [open [lindex $line 1] r]
        set lef [read $channel]
        close $channel
        if {[regexp "MACRO $::lane_master\\s.*?SIZE (\\S+) BY (\\S+) ;" $lef -> width height]} {
            return [list $width $height]
        }
        error "settings.tcl: no size for $::lane_master in [lindex $line 1]"
    }
    error "settings.tcl: $::lane_master is not in $::env(MACRO_LIST)"
}
lassign [lane_abstract_size] lane_width lane_height

set lane_channel  12.0
set corridor      20.0
set north_margin  0.540
set fetch_track   0.048
set notch_width   224.220
set notch_height  119.900
set notch_x       [expr {round(1000 * ($notch_width - floor(($notch_width - 2 * $lane_width - $lane_channel) / $fetch_track + 1e-6) * $fetch_track)) / 1000.0}]
set die_width     [expr {$notch_x + $notch_width}]
set die_height    [expr {2 * $notch_height + $north_margin}]
if {abs($notch_height - $lane_height - $corridor) > 0.001} {
    error "settings.tcl: a $lane_height um lane and a $corridor um corridor do not fill the notch's $notch_height um"
}

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
set supply_layers {M8 M9}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------
# The north arm sits on the corridor along the notch's north edge, the
# south arm under the corridor below the hub, each lane's ports toward its
# corridor. The south arm fills the west half. The north arm is as wide as
# the notch, so its two lanes leave a strip of some 10 um. The lanes stand
# against the hub, since every one of their ports runs west along the
# corridor to it, and the strip is left at the far east end. Steps of
# 0.576 um keep the lanes' south-edge pins on the M3, M5 and M7 tracks.
set lane_step 0.576
set lane_places {
    u_lane0 {arm north side west orientation R0}
    u_lane1 {arm north side east orientation R0}
    u_lane2 {arm south side west orientation MX}
    u_lane3 {arm south side east orientation MX}
}
set north_arm_strip east

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
# Slot s of the hub cache is banks 4s to 4s+3, in two columns that face
# their pin edges across a channel for the slot's select and the banks'
# hold buffers; the slots' column pairs stand at even spacing across the
# hub. Bank b of a slot has its column (west, mirrored, or east) and its
# place in the column (upper or lower). The memory halo runs around the
# column only: a halo between the two banks would make the column 88 um
# and land it on the FIFO memories below.
#
# The two banks of a column stand two M4 tracks (bank_gap, in um) apart
# rather than abutting. A bank's M4 blockage is wide metal, which needs
# 72 nm to any other M4 shape, and the upper bank's lowest pin lies 48 nm
# above its edge. Abutted, the wires on those pins broke that rule, and one
# track apart the two blockages did. The rules treat two banks at most
# bank_gap_limit apart as one column.
set bank_pattern     {u_probe_path.u_cache.g_slot\[%d\].g_bank\[%d\].u_bank.u_macro}
set bank_cache       {u_probe_path.u_cache.*}
set bank_places      {0 {west upper} 1 {west lower} 2 {east upper} 3 {east lower}}
set bank_orients     {west MY east R0}
set bank_gap         0.096
set bank_gap_limit   0.2
set bank_channel     10.0

# The bank of a slot at a column and level
proc bank_at {column level} {
    foreach {bank place} $::bank_places {
        if {$place eq [list $column $level]} { return $bank }
    }
    error "settings.tcl: no bank in the $column column, $level"
}
set fifo_pattern     {u_stream_fifo.g_memory\[%d\].u_memory.u_macro}
set fifo_channel     10.0
set fifo_corner_gap  12.0
set fifo_lift        4.0
set memory_halo      2.0

# Each memory's clock gate stands within this distance of its clock pin, in
# um, so that the gated net is a short stub on the memory's own side
set memory_gate_limit 8.0
set pin_step         0.048
set site_step        0.054
set tap_distance     25

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Horizontal edges take pins on M5, vertical edges on M4, as 0.36 um stubs
# on the tracks. The windows are in um along their edge.
set pin_stub          0.36
set fetch_north_span  50.0
set pin_margin        0.2
set west_pin_margin   2.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# Layer, width, spacing (0 for an even split), pitch and offset in um. M8
# and M9 take the widest straps that the kit allows, 2 um, at 10 um: drop
# analysis of the first full layout read 5.6% with 1.6 um at 25 um, nearly
# all of it in carrying each bump's current along M8 and M9.
set grid_straps {
    M5 0.120 0.072  5.4 0.300
    M6 0.288 0.096  5.4 0.513
    M7 0.544 0      10.8 2.000
    M8 2.000 0      10.0 3.000
    M9 2.000 0      10.0 3.000
}

# The notch's west edge keeps release 1.1's 0.22 um from the M9 straps
# beside it, because pdngen cuts a strap that comes nearer the notch's
# blockage. The west half grows in steps of the fetch pins' track pitch
# until it does. M9 straps are centred on the offset and every half pitch.
set notch_clearance 0.22
foreach {layer width spacing pitch offset} $grid_straps {
    if {$layer ne "M9"} continue
    set step [expr {$pitch / 2.0}]
    while 1 {
        set nearest [expr {$offset + round(($notch_x - $offset) / $step) * $step}]
        if {abs($notch_x - $nearest) >= $width / 2.0 + $notch_clearance - 1e-6} break
        set notch_x [expr {round(1000 * ($notch_x + $fetch_track)) / 1000.0}]
    }
}
set die_width [expr {$notch_x + $notch_width}]

# Each lane draws some 60 mA through its M6 pins, so the lanes get M7
# straps of their own at a quarter of the core pitch; M7 takes no strap
# wider than 0.64 um. The stream FIFO memories draw 3 mW through a few um
# of M4 rails, and the memories get close M5 straps of their own over them.
set lane_halo    0.5
set lane_straps  {M7 0.544 0 2.7 1.000}
set memory_straps {M5 0.312 0.096 1.2 0.300}

# The sixteen cache banks draw 64 mW stated over some 214 x 84 um, 3.6
# W/mm2 against revision C's 2.7, so the grid over them is designed for
# that density: their own M5 straps at 0.96 um rather than 1.2, and M6 and
# M7 straps at twice the core grid's density over each bank and its halo,
# joined to the core grid's M8.
set bank_straps {
    M5 0.312 0.096 0.96 0.300
    M6 0.288 0.096 2.7  0.513
    M7 0.544 0     5.4  1.000
}

# --------------------------------------------------------------------------
# Metal-ID ties
# --------------------------------------------------------------------------
# The row stands within this distance of its readers' centre, in um
set metal_id_reach 10.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The top's own chains: three on clk_core and one on clk_fab
set scan_enable    scan_en
set scan_domains {
    clk_core {{scan_in[12] scan_in[13] scan_in[14]} {scan_out[12] scan_out[13] scan_out[14]}}
    clk_fab  {{scan_in[15]} {scan_out[15]}}
}
# First stages of synchronizers, on which no chain may end
set sync_first_stages {*stage1*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density 0.60

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# LVT buffers, the first flavor, as the tree's cells
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_estimate_layer M5
set clock_max_skew       50
set clock_max_slew       50

# --------------------------------------------------------------------------
# Timing repair and routing
# --------------------------------------------------------------------------
# Hold is repaired at SS and FF at once, to a margin that covers the step
# from estimated to extracted wires. Setup keeps 50 ps in hand, because
# flat timing with the lanes' netlists counts the port budgets from a
# register clock about 45 ps earlier than the top's own timing does, and
# the result port missed by 0.9 ps there at a margin of 10. Fill goes in
# after routing, largest cells first: the hub's rows are mostly empty, and
# one-site fillers alone would take some 600,000 instances. Each gap takes
# its neighbours' flavor.
set setup_margin  50
set hold_margin   15
set route_layers  {M2 M7}
set filler_cells  {}
foreach vt $::env(VT_LIST) {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $vt]
    }
}
set eco_rounds    3

# Hold at FF must stay at or above release 1.0's +7.9 ps at sign-off. The
# first routed top of release 1.2 read +6.3 ps on the extracted wires, on
# shift paths between the stage registers, so the routed repair also takes
# every end under this floor, in ps.
set eco_hold_floor 10.0

# --------------------------------------------------------------------------
# Bumps and drop analysis
# --------------------------------------------------------------------------
# VDD and VSS bumps each stand on a square 50 um pitch with 16 um pads. The
# VSS array is set off by half the M9 strap pitch to the west and by half
# the bump pitch to the north, so that every pad lies over one M9 strap of
# its own rail. Drop analysis feeds each pad at points 2 um apart on that
# strap, wherever the strap runs under the pad.
set bump_pitch  50.0
set bump_pad    16.0
set bump_row    22.0
set source_step 2.0

# The drop step on the grid stage's database takes each part's power, in
# mW, from the L's sign-off run T41 (239.92 mW): a lane 33.79, a cache bank
# 4.42 (4 stated and its view's 0.42), a FIFO memory 6.97 (3 stated and
# 3.97), and the top's cells 6.15 in all (clock, sequential and
# combinational, leakage included).
set drop_power {
    lane   33.79
    bank    4.42
    fifo    6.97
    cells   6.15
}

# Layer resistances are those of sign-off's drop analysis: the platform's
# values for M1 to M7 and the vias, and 0.01 kohm/um for M8 and M9, which
# the platform lacks (0.4 ohm a square at their 40 nm width, as sign-off's
# notes on ASAP7 give). The grid stage saves the extraction rules' lower
# values for M8 and M9, so the step sets its own.
set drop_layer_rc {M8 0.01 M9 0.01}
set drop_supply   0.7
set drop_share    2.5
set drop_aim      2.2

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# About 40 clusters over the west half above the south lanes (hub quadrant,
# south corridor and inside corner) and over the corridor along the notch's
# north edge, shared by row area. Grid cells that hold no free place are
# skipped, so the count may differ from the plan by spare_count_slack. The
# lanes, the channels between them and the notch lie outside both regions. Every top register lies within
# spare_reach um of a cluster's centre. Names are spare_<cluster>_<cell><n>,
# with the tie net spare_<cluster>_low.
set spare_clusters    40
set spare_count_slack 4
set spare_reach       30.0

# Regions {name x0 y0 x1 y1 count} in um, from the lanes' places
proc top_spare_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set um {{value} { [ord::get_db_block] dbuToMicrons $value }}
    set south_top  [$core yMin]
    set north_base [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} continue
        set box [$inst getBBox]
        if {[$box yMin] < [$block micronsToDbu $::notch_height]} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_base [expr {min($north_base, [$box yMin])}]
        }
    }
    set halo [$block micronsToDbu $::memory_halo]
    set regions [list \
        [list west [apply $um [$core xMin]] [apply $um [expr {$south_top + $halo}]] \
             $::notch_x [apply $um [$core yMax]]] \
        [list north_corridor $::notch_x $::notch_height \
             [apply $um [$core xMax]] [apply $um [expr {$north_base - $halo}]]]]
    share_by_row_area $regions $::spare_clusters
}

# --------------------------------------------------------------------------
# Level
# --------------------------------------------------------------------------
# One flow builds both tops from one netlist: the L (sie_top) with the
# settings above, and the derivative in a rectangle (sie_top_rect), whose
# own file replaces the settings that differ. TOP_LEVEL names the level.
set top_level [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "sie_top"}]
set outline_shape L
if {$top_level ne "sie_top"} {
    set level_settings [file join [file dirname [info script]] $top_level.tcl]
    if {![file readable $level_settings]} {
        error "settings.tcl: no settings for the level $top_level ($level_settings)"
    }
    source $level_settings
}
