# Timing-driven placement and legalization

source $env(REPO_ROOT)/flow/common.tcl
load_stage 8_spares

read_constraints $env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)

# Refuse an endpoint that the constraints leave open
check_constrained

# Place again with the chains stitched, weighting the late nets
global_placement -timing_driven -density $place_density

# Put a buffer next to every port, then repair slew, load and fanout, and
# legalize
estimate_parasitics -placement
buffer_ports

# Keep every port buffer through the later repairs, which may otherwise
# take one out, and build the scan enable's tree, which is held constant in
# both modes and so is left alone unless asked for
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
report "kept [llength $port_buffers] port buffers"
repair_design -case_ports
detailed_placement
improve_placement

# Refuse an illegal placement
set placement_report $flow_dir/check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "placement is not legal: $message (see $placement_report)"
}

# Tie the repair buffers to the grid, and refuse any that are not
global_connect
check_supplies

# Time the placed design at the slow corner, with OCV derates and
# uncertainty from the constraints and ideal clocks
estimate_parasitics -placement
set timing_report $flow_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set worst_slack [sta::worst_slack -max]
set total_negative [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set period [get_property [get_clocks core_clk] period]
set target [expr {-0.05 * $period}]

# Measure the utilization, and the 2:1 die that would meet its target
set area [area_figures]
set needed_core [expr {([dict get $area cell_area] + [dict get $area macro_area]) / $utilization_target}]
set target_height [expr {sqrt($needed_core / 2) + 2 * $core_margin}]

# Record the slow-corner timing and the area of the placed design
set lines [list \
    "# Placed design at SS (0.63 V, 100 C) with OCV derates and uncertainty, clocks ideal" \
    [format "setup_worst_slack_ps %.1f" $worst_slack] \
    [format "setup_tns_ps %.1f" $total_negative] \
    [format "setup_target_ps %.1f" $target] \
    "setup_within_target [expr {$worst_slack >= $target ? {yes} : {no}}]" \
    [format "hold_worst_slack_ss_ps %.1f" $hold_slack] \
    "cells [dict get $area cells]" \
    [format "cell_area_um2 %.1f" [dict get $area cell_area]] \
    [format "macro_area_um2 %.1f" [dict get $area macro_area]] \
    [format "core_area_um2 %.1f" [dict get $area core_area]] \
    [format "utilization_pct %.1f" [expr {100 * [dict get $area utilization]}]] \
    [format "die_for_target_um %.1f x %.1f" [expr {2 * $target_height}] $target_height]]
set handle [open $flow_dir/place_summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    report $line
}

save_stage 9_place
write_verilog $flow_dir/9_place.v
