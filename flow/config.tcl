# Khella-DU layout settings by stage

# Kit
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set row_height 0.270

# Timing
# The grade script reads FLOW_CORNER. The flow's session holds both corners, so it takes the
# slow corner's derates for both, which is the tighter set.
set ::env(FLOW_CORNER) slow

# Placement times the functional mode as sign-off does. The layout SDC, which leaves scan_en free,
# serves hold repair once the tree is built: with the test pins free, a full-adder chain read
# 17 ps faster than with them held, so setup repair must not see it.
set place_sdc constraints/func.sdc
set hold_sdc constraints/flow.sdc

# Floorplan
# The outline was sized at RTL freeze from the netlist of that time, with its flops counted as
# scan flops, at 53% starting utilization and 1.3:1. It is now fixed, so later synthesis changes
# move the utilization and not the bump-aligned banks and grid.
set core_utilization 0.53
set core_aspect 1.3
set core_size {159.03 122.58}
set core_margin 2.16
set macro_grid 2.16

# Macros
# Each band holds two mirrored pairs whose pins face a shared channel. The pairs stand on the
# bump columns, so flow/macros.tcl takes their places and the channel from the bump pitch.
set macro_halo 1.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pins_north {dec_* fetch_*}
set pins_east {ren_* iq_*}
set pins_south {cmp_* ret_* evt_*}
set pins_west {cfg_* clk rst_n scan_*}
set pin_corner_avoidance 4

# Taps
set tap_distance 25

# Power grid
# M8 straps lie midway between two rails, one in every gap, so that each net has a strap every
# two rows. At 128 nm a strap keeps 51 nm from the M8 pads of the rail stacks on either side,
# which the deck allows for edges under 80 nm. Straps of 80 to 120 nm need 80 nm there (M8.S.5).
set grid_rail_width 0.018
set grid_m8_width 0.128
set grid_m8_pitch 0.54
set grid_m9_width 1.6
set grid_m9_pitch 5.6

# Bumps of the core above the block, the same grid for each rail, VDD and VSS offset by half a pitch
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_chains_core 15
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
# Chains are ordered again on the built tree. A hop longer than the limit (um) is driven through
# its own buffer, because its wire would otherwise load a functional output.
set scan_hop_limit 15
set scan_hop_buffer BUFx2_ASAP7_75t_L

# Placement
# SLVT is barred for logic in every stage.
set place_density 0.62
# Timing-driven placement weights nets by slack and leaves the netlist to the repairs on placed wires.
set place_keep_resize 0
# The kit's RVT XOR2 and XNOR2 have an arc at the fast corner that the slow view lacks, so the
# timer drops it where one is placed; they stay barred.
set rvt_barred {XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL* *_ASAP7_75t_SL} $rvt_barred]

# Spare groups
# One group in each bin of placed logic, at the centre of the bin's cell area. The names carry
# the bin and the kind, so that checks and ECO stages find the spares by query.
set spare_bin 20.0
set spare_bin_fill 0.10
set spare_kinds {
    flop SDFHx1_ASAP7_75t_L
    nor2_a NOR2x1_ASAP7_75t_L
    nor2_b NOR2x1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    ao21 AO21x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    buf BUFx4_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
# Largest distance (um, x plus y) from any cell to the nearest spare of each kind
set spare_reach 40.0

# Clock tree
# The trunk starts with a strong buffer at the west pin, and register clusters stay small enough
# for the 80 ps clock transition. The skew bound keeps the port registers near the mean arrival.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves are BUFx4. Left to choose, the tree builder drove half of the leaves of the base with spares
# with BUFx6f, which cost 0.29 mW of clock power on the workload against release 1.2's tree.
set cts_leaf_buffer BUFx4_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 24
set cts_max_skew 40
set cts_ndr half
# Transition target of the clock buffers at the slow corner, on the built tree before routing.
# The tree builder gives each bank clock pin (25 fF) a leaf of its own with the same BUFx4, which
# reached 84 to 86 ps there; a buffer over the target takes the next stronger one of the list.
# The 10 ps below the specification's 80 ps cover the step from the placement estimate to the
# extracted layout, and from the flow's extraction to another's.
set cts_slew_target 70

# Timing repair
# Bars add up, so SLVT stays barred for logic as well, and the SLVT cells of the layout come from
# synthesis. The hold margin covers the gap between the flow's timing and sign-off's extraction.
set repair_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL* DFF*_SL SDF*_SL} $rvt_barred]
set setup_margin 10
set hold_margin 10
set eco_setup_margin 5
set eco_hold_margin 5

# Power recovery spends setup slack on smaller cells, fewer buffers and RVT. It keeps 20 ps, so
# that hold repair, which runs after it, finds room for a hold cell on most paths (an RVT HB1xp67
# costs about 25 ps at the slow corner with the aged derate, and the repair may size around it).
set recover_paths 100
set recover_margin 20

# Hold cells
# Hold delay comes from the kit's hold buffers in RVT, which give about twice the delay of a
# BUFx4 in the same width at the fast corner. Every other buffer is barred while hold is repaired.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred {BUF*_ASAP7_75t_* HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}

# Routing layers
set clock_layers M5-M7
set route_layers M2-M7
set route_adjustment 0.25
set route_time_limit 3600

# Fill and netlist
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# 900 MHz grade
# Placement and repair may put SLVT on logic, where paths at 1111 ps need it; flops and clock
# gates stay LVT. Power recovery keeps 30 ps, so it leaves the failing cones as repair left them.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "g900"} {
    set dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL] {DFF*_SL SDF*_SL}]
    set recover_margin 30
}

# Portrait derivative
# Settings that differ with the outline stand in flow/outline_NAME.tcl, read after these.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
    source [file join [file dirname [info script]] outline_$::env(FLOW_OUTLINE).tcl]
}
