# Hold repair of the scan shift mode

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 10_scan_order

# In shift mode scan_clk drives the ring and core trees together, so the
# paths between them and from the scan ports become hold paths, which the
# functional constraints leave out. They are repaired here under the shift
# constraints alone; the timer holds one mode at a time.
read_tree_constraints $env(SDC_SHIFT)
set_wire_parasitics
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report [format "shift mode before repair: hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
repair_hold $hold_margin_tree
detailed_placement

set placement_report $flow_dir/check_shift_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "placement after shift hold repair is not legal: $message (see $placement_report)"
}
global_connect
check_supplies

estimate_parasitics -placement
report [format "shift mode after repair: hold_worst_slack_ps %.1f setup_worst_slack_ps %.1f" \
    [sta::worst_slack -min] [sta::worst_slack -max]]

save_stage 10_shift_hold
