# Clock tree synthesis and repair

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 9_place

read_constraints $env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)

# Estimate clock wires on M5, where the tree's upper levels run. The kit's
# own clock figure is that of a far thinner wire and makes the tree too deep.
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put the ring clock's mux just inside the south edge between its pins, and
# the core clock's mux at the centroid of its sinks, so that the core tree
# is built outward from the middle of the spine and its longest branch is
# half the die's width shorter. The muxes are fixed and kept as they are,
# SLVT, because every register's insertion delay passes them.
proc pin_x {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc place_near_pins {mux_name pin_names} {
    global block dbu
    set xs [lmap pin $pin_names {pin_x $pin}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + round(2.0 * $dbu)}]
    foreach part {u_mux u_select} {
        set inst [$block findInst "$mux_name.$part"]
        if {$inst eq "NULL"} {
            stage_error "clock mux cell $mux_name.$part is missing"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
proc place_at_sinks {mux_name} {
    global block
    set output [[[$block findInst "$mux_name.u_mux"] findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        stage_error "clock mux $mux_name drives no sink"
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    foreach part {u_mux u_select} {
        set inst [$block findInst "$mux_name.$part"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    report [format "clock mux %s at the centroid of %d sinks, %.1f %.1f um" $mux_name [llength $xs] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
place_at_sinks u_core_clock_mux
place_near_pins u_ring_clock_mux {ring_clk}
detailed_placement
foreach mux {u_core_clock_mux u_ring_clock_mux} {
    [$block findInst "$mux.u_mux"] setPlacementStatus FIRM
}

run_hook cts_setup

# Build the core and ring trees below the clock muxes. The buffers are SLVT
# to keep the insertion delay short; they are under 2% of the cells. The
# skew bound keeps port registers near the mean arrival.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Give each clock pin one small SLVT buffer beside it, in place of the
# large root buffer that the tree builder puts between the pin and its
# mux, which only adds insertion delay. scan_clk gets its buffer here too,
# since the tree builder does not treat it in the functional mode.
set core_y [[$block getCoreArea] yMin]
foreach port {core_clk ring_clk scan_clk} {
    set pin_buffers {}
    foreach iterm [[$block findNet $port] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pin_buffers [$inst getName]
        }
    }
    if {[llength $pin_buffers]} {
        remove_buffers {*}$pin_buffers
    }
    foreach name $pin_buffers {
        if {[$block findInst $name] ne "NULL"} {
            stage_error "buffer $name on $port could not be removed"
        }
    }
    set location [list [expr {double([pin_x $port]) / $dbu}] [expr {double($core_y) / $dbu + 0.6}]]
    set buffer [insert_buffer -net $port -buffer_cell $clock_pin_buffer -location $location \
        -buffer_name ${port}_pin_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
}
detailed_placement
report "one $clock_pin_buffer at each clock pin"

# Make every clock gate SLVT. The tree builder gives the gates whatever
# threshold voltage it gives other cells, yet a gate lies on the path to
# most registers: an RVT gate took 46 of the 305 ps on the latest path.
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} {
        set master [[ord::get_db] findMaster ${base}SL]
        if {$master eq "NULL"} {
            stage_error "no SLVT view of [[$inst getMaster] getName]"
        }
        $inst swapMaster $master
        incr swapped
    }
}
report "$swapped clock gates made SLVT"

# Keep the muxes as they are from here on. This comes after the buffers
# are taken out, which cannot be done beside a cell under dont_touch.
foreach mux {u_core_clock_mux u_ring_clock_mux} {
    set_dont_touch [get_cells "$mux.u_mux"]
}

# Read the constraints again with the tree in place
read_tree_constraints $env(SDC_FUNC)

# Repair setup at both corners, and legalize. Hold is repaired in the next
# stage, once the scan chains follow the tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

set placement_report $flow_dir/check_cts_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "placement after the tree is not legal: $message (see $placement_report)"
}
global_connect
check_supplies

# Report the tree and the timing at both corners
estimate_parasitics -placement
set timing_report $flow_dir/cts_timing.rpt
report_clock_skew > $timing_report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set lines [list \
    "# After the clock tree, functional mode, worst of SS and FF, estimated wires, propagated clocks" \
    [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]] \
    "cells [dict get [area_figures] cells]" \
    [format "utilization_pct %.1f" [expr {100 * [dict get [area_figures] utilization]}]]]
set handle [open $flow_dir/cts_summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    report $line
}

save_stage 10_cts
