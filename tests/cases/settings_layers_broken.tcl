# Layout settings that route signals up to M9, for the floorplan check's self-test

# Floorplan
set die_width 312.0
set die_height 156.0
set core_margin 1.08
set utilization_target 0.54
set utilization_predicted 0.525
set utilization_floor 0.516
set utilization_ceiling 0.55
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
set signal_layers M2-M9
set clock_layers M4-M7
set top_signal_layer M9
set supply_only_layers {M8 M9}

# Scan
set scan_chains 16
set scan_column_width 5.0
set scan_lockup_cell DLLx1_ASAP7_75t_R
set sync_module tae_sync
