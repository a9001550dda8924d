# Extraction and final timing

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 11_shift_eco

# Fill the rows with fillers of each Vt, tie them to the rails and check
# the placement
filler_placement $fill_cells
global_connect
check_supplies
set placement_report $flow_dir/check_final_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "filled placement is not legal: $message (see $placement_report)"
}

# Extract the routed wires and time them
time_routed_mode $env(SDC_FUNC) 12_final
recover_setup_at_hold_cells

# Report the timing at both corners
set timing_report $flow_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report

# Count the router's markers left at the end of the route
set markers 0
set drc_report $flow_dir/route_drc.rpt
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr markers
        }
    }
    close $handle
}

set area [area_figures]
set lines [list \
    "# Routed and extracted, functional mode, worst of SS and FF, propagated clocks" \
    [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]] \
    "router_markers $markers" \
    "cells [dict get $area cells]" \
    [format "cell_area_um2 %.1f" [dict get $area cell_area]] \
    [format "utilization_pct %.1f" [expr {100 * [dict get $area utilization]}]]]
set handle [open $flow_dir/final_summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    report $line
}

save_stage 12_final
write_verilog $flow_dir/12_final.v
