# Shift mode hold on the routed wires

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 11_route

# Routing moves the shift mode's hold by a few picoseconds from what the
# estimate gave at 10_shift_hold. Time the routed wires under the shift
# constraints alone, pad what misses the routed margin, and route the
# changed nets again.
set_wire_parasitics
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract and time the routed wires
time_routed_mode $env(SDC_SHIFT) shift_eco_before
set before [sta::worst_slack -min]
report [format "shift mode on routed wires: hold_worst_slack_ps %.1f" $before]

# Count the scan enable tree's slew violations. Both modes hold scan_en
# constant, so the timer gives the tree's nets no slew, and the repairs
# before this stage can leave a weak driver on it; lift the case analysis
# to see them.
proc scan_enable_slew_violations {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_case_analysis 1 [get_ports scan_en]
    return [regexp -all {VIOLATED} $text]
}
set slew_before [scan_enable_slew_violations]
report "scan enable tree on routed wires: $slew_before pins over the slew limit"

if {$before < $hold_margin_routed || $slew_before > 0} {
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 1 [get_ports scan_en]
    repair_hold $hold_margin_routed
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/shift_eco_drc.rpt -verbose 1
    global_connect
    check_supplies
    read_routed_parasitics shift_eco_after
    report [format "shift mode after the ECO: hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
    report "scan enable tree after the ECO: [scan_enable_slew_violations] pins over the slew limit"
}

save_stage 11_shift_eco
