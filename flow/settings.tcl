# Lynden-TAE layout settings

# Floorplan: the outline is fixed since the RTL freeze, and its derivation
# is in the specification's floorplan section
set die_width 379.08
set die_height 189.54
set core_margin 1.08
set utilization_target 0.54

# Utilization bounds. Release 1.1 recovers most of the hold buffers, so the
# routed figure falls below the 54% basis of the outline; the
# specification's utilization section predicts it and derives the floor.
# Above the ceiling the layout has outgrown the outline.
set utilization_predicted 0.525
set utilization_floor 0.516
set utilization_ceiling 0.55

# The clock tree, hold buffers and routed repair add about a point after
# placement (specification, utilization section), so the placed design is
# held to the routed bounds less that growth.
set placement_growth 0.010

# Macros
set macro_halo 2.0
set macro_channel 10.0
set macro_orientations {R0 MY}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24.0

# Power grid
set power_pin_layer M9

# Placement
set place_density 0.62

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_only_layers {M8 M9}

# Scan
set scan_chains 16
set scan_column_width 5.0
set scan_lockup_cell DLLx1_ASAP7_75t_R
set sync_modules {tae_sync tae_reset_sync}

# Spare cells: each cluster is one tie cell and these gates, all LVT
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_gates {
    inv INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
}

# Spare clusters where changes are likely, by group, unit and count, on a
# grid around the unit's registers, and one a grid point over the rest
set spare_groups {
    lane_a u_lane_a 24
    lane_b u_lane_b 24
    scoreboard u_scoreboard 12
    ingress u_ingress 10
    response u_response 8
}
set spare_group_step_x 6.0
set spare_group_step_y 2.16
set spare_spread_pitch 36.0

# Clock tree
set clock_estimate_layer M5
# Build the tree from the fast-output buffers only. At SS and the tree's
# loads BUFx4 and BUFx8 are 8 to 13 ps slower a stage than BUFx6f and
# BUFx12f, and BUFx24 is no faster than BUFx12f below 45 fF.
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 32
# The tree builder keeps skew up to this bound on purpose. With 40 ps the
# routed tree of the spare-cell base reached 312 ps of insertion delay at
# SS, over the 300 ps of the plan; with 30 ps it reached 298 ps.
set clock_max_skew 30
set clock_pin_buffer BUFx6f_ASAP7_75t_SL

# Timing repair
set setup_margin 10

# Hold margins by stage of the repair, from the flow's hold at FF against
# sign-off's on release 1.0's routed layout, endpoint by endpoint
# (specification, section "Hold margins"). A stage on estimated wires aims
# each end at the median shift of the worst class, macro inputs; the routed
# stages are the last, so theirs covers the largest difference of any class
# in either mode.
set hold_margin_tree 8
set hold_margin_global_route 6
set hold_margin_routed 7

# Chain order: a leaf clocked later than the one before costs this many um
# of hop length for each ps, as a late capture needs hold delay
set scan_order_skew_weight 2.0


# Routing: room kept free on each layer at global route
set routing_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}

# Fill: decap cells in the wide gaps, fillers in the rest
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
