# Lynden-TAE layout settings

# Floorplan: the outline is fixed since the RTL freeze, and its derivation
# is in the specification's floorplan section
set die_width 379.08
set die_height 189.54
set core_margin 1.08
set utilization_target 0.54

# The routed layouts on this outline measure 53.4% to 54.0% (taps aside),
# and the ECO adds a few hundred cells, so one point either way holds
# every layout that fits the outline and fails one that has outgrown it.
set utilization_tolerance 0.01

# The clock tree, hold buffers and routed repair add 1.8 to 2.3 points after
# placement in every run on this outline, so the placed design is held to
# the target less that growth.
set placement_growth 0.02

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
set sync_module tae_sync

# Clock tree
set clock_estimate_layer M5
# Build the tree from the fast-output buffers only. At SS and the tree's
# loads BUFx4 and BUFx8 are 8 to 13 ps slower a stage than BUFx6f and
# BUFx12f, and BUFx24 is no faster than BUFx12f below 45 fF.
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 32
set clock_max_skew 40
set clock_pin_buffer BUFx6f_ASAP7_75t_SL

# Timing repair
set setup_margin 10
set hold_margin 10

# On routed wires the flow's extraction reads hold at FF up to 2.7 ps
# better than sign-off's own does (0.5 ps typical, over the 500 worst shift
# mode endpoints of two routed layouts), so the shift ECO repairs hold to
# 3 ps. A few long scan hops read up to 8 ps better, all of them with more
# than 14 ps of slack at sign-off.
set eco_hold_margin 3

# Routing: room kept free on each layer at global route
set routing_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}

# Fill: decap cells in the wide gaps, fillers in the rest
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
