# Global and detailed routing

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 10_shift_hold

read_tree_constraints $env(SDC_FUNC)
set_wire_parasitics
set_dont_use $env(DONT_USE_CELLS)

# Signals stay on M1 to M7; M8 and M9 carry the supply mesh alone
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid; the router stops on overflow that the layers
# cannot carry, and reports edges over the adjusted capacity
set congestion_report $flow_dir/congestion.rpt
global_route -congestion_report_file $congestion_report -verbose

# Repair timing on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_global_route
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report [format "global route setup_worst_slack_ps %.1f hold_worst_slack_ps %.1f" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# The kit's technology LEF has no antenna rules, so this check finds
# nothing to repair; it runs to show that
set antenna_report $flow_dir/antenna.rpt
check_antennas -report_file $antenna_report

run_hook pre_detail_route

# Route in detail
set drc_report $flow_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

run_hook post_detail_route

# Tie new cells to the rails and check the placement
global_connect
check_supplies
set placement_report $flow_dir/check_route_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "routed placement is not legal: $message (see $placement_report)"
}

save_stage 11_route
