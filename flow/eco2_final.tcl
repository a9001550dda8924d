# Opcode 11: timing of the changed layout in both modes, and its netlist

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage eco2_shift
source $env(ECO2_EDITS)
source $env(REPO_ROOT)/flow/eco2_common.tcl
set_wire_parasitics

# Time the functional mode on the routed wires
time_routed_mode $env(SDC_FUNC) 12_final
check_patch_paths func

set timing_report $flow_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach pin $patch_pins {
    report_checks -path_delay max -corner slow -through [get_pins $pin] -digits 1 >> $timing_report
}

# Count the nets that the change routed again
set handle [open $flow_dir/eco2_nets.txt]
set rerouted [llength [split [string trim [read $handle]] "\n"]]
close $handle

set area [area_figures]
set lines [list \
    "# Routed and extracted, functional mode, worst of SS and FF, propagated clocks" \
    [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]] \
    "cells [dict get $area cells]" \
    [format "cell_area_um2 %.1f" [dict get $area cell_area]] \
    [format "utilization_pct %.1f" [expr {100 * [dict get $area utilization]}]] \
    "spare_gates_used [llength $eco2_gates]" \
    "pins_tied_low [llength $eco2_ties]" \
    "nets_rerouted $rerouted"]
set handle [open $flow_dir/final_summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    report $line
}

save_stage 12_final
write_verilog $flow_dir/12_final.v

# Netlist for the equivalence check, with the scan outputs off as the
# flow's own check has them
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set out_dir [file join [file dirname $flow_dir] equivalence input]
file mkdir $out_dir
write_verilog -remove_cells [list $tap_cell] $out_dir/$env(DESIGN_TOP).v
