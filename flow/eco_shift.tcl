# Engineering change: shift mode hold on the routed wires

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage eco_route
source $env(REPO_ROOT)/flow/eco_common.tcl

set_wire_parasitics
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires under the shift constraints alone
time_routed_mode $env(SDC_SHIFT) eco_shift_before
set before [sta::worst_slack -min]
report [format "shift mode on routed wires: hold_worst_slack_ps %.1f" $before]
report_lane_slacks "shift mode"

# Pad only the nets of the change where hold misses the margin, and route
# them again
if {$before < $hold_margin_routed} {
    set handle [open $flow_dir/eco_nets.txt]
    set changed [dict create]
    foreach name [split [string trim [read $handle]] "\n"] {
        dict set changed $name 1
    }
    close $handle
    foreach net [$block getNets] {
        if {![dict exists $changed [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set start_cells [read_start_cells]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    repair_hold $hold_margin_routed -skip_cell_moves -skip_placing_again -skip_remap
    lock_unchanged
    detailed_placement
    unlock_unchanged
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/eco_shift_drc.rpt -verbose 1
    global_connect
    check_supplies
    read_routed_parasitics eco_shift_after
    report [format "shift mode after the repair: hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

save_stage eco_shift
