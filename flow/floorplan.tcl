# Floorplan

source $env(REPO_ROOT)/flow/common.tcl

# Read the synthesized netlist
read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN_TOP)
read_constraints $env(SDC_FUNC)
check_constrained

# Make the 2:1 die and the core rows inside it
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area $core_box -site asap7sc7p5t

# Lay the routing tracks of the kit
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep signals on M2 to M7; M8 and M9 carry supply only
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report the area against the target
set area [area_figures]
report [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%% (target %.0f%%)" \
    [dict get $area core_area] [dict get $area cell_area] [dict get $area macro_area] \
    [expr {100 * [dict get $area utilization]}] [expr {100 * $utilization_target}]]

save_stage 1_floorplan
