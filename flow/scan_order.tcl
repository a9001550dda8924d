# Scan chain order on the clock tree, and hold repair

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage 10_cts

read_tree_constraints $env(SDC_FUNC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}
proc is_lockup {inst} {
    string match DLL* [[$inst getMaster] getName]
}

# Name the one driver of a net: an instance terminal or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk a chain back from its scan_out port to its scan_in port, through
# the port buffers, and through buffers and inverter pairs that repair put
# on the hops. Return the cells in that order.
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set walk {}
    set inversions 0
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            stage_error "chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] || [is_lockup $inst]} {
            if {$inversions % 2} {
                stage_error "chain $index: an odd number of inverters in front of [$inst getName]"
            }
            set net [[$inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            if {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            stage_error "chain $index: [$inst getName], a $master, stands on the chain"
        }
        if {$net eq "NULL"} {
            stage_error "chain $index: the chain is open before [$inst getName]"
        }
        lappend walk $inst
    }
    if {$inversions % 2} {
        stage_error "chain $index: an odd number of inverters between scan_in and the first element"
    }

    # The cell next to each port stays where it is: the scan_out side's
    # input and the scan_in side's output are the chain's ends. Every other
    # buffer may serve only the old order and is a candidate for removal.
    set positions {}
    for {set i 0} {$i < [llength $walk]} {incr i} {
        set inst [lindex $walk $i]
        if {[is_scan_flop $inst] || [is_lockup $inst]} {
            lappend positions $i
        }
    }
    if {![llength $positions]} {
        stage_error "chain $index holds no scan flop"
    }
    set first [lindex $positions 0]
    set last [lindex $positions end]
    if {$first > 0} {
        set tail_load [[lindex $walk 0] findITerm A]
        set stale [lrange $walk 1 [expr {$first - 1}]]
    } else {
        set tail_load [lindex [[[$block findBTerm "scan_out\[$index\]"] getNet] getBTerms] 0]
        set stale {}
    }
    if {$last < [llength $walk] - 1} {
        set head_net [[[lindex $walk end] findITerm Y] getNet]
        lappend stale {*}[lrange $walk [expr {$last + 1}] end-1]
    } else {
        set head_net $net
    }
    foreach i [lrange $positions 0 end-1] j [lrange $positions 1 end] {
        lappend stale {*}[lrange $walk [expr {$i + 1}] [expr {$j - 1}]]
    }
    set elements [lreverse [lmap i $positions {lindex $walk $i}]]
    return [dict create head_net $head_net tail_load $tail_load elements $elements stale $stale]
}

# Clock arrival at a register's clock pin, at its active edge
proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    return [get_property $pin arrival_min_$edge]
}

proc centre {inst} {
    global centres
    if {![info exists centres($inst)]} {
        set box [$inst getBBox]
        set centres($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres($inst)
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order the flops of one run (one clock domain and edge) leaf by leaf.
# From where the chain stands, the next leaf is the nearest one, where a
# leaf clocked later than the last costs its lateness in distance, since a
# late capture needs hold delay. Within a leaf the flops follow each other
# by nearness.
proc order_run {flops start} {
    global dbu scan_order_skew_weight
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set arrival [dict create]
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [clock_arrival $inst]}]
        }
        dict set arrival $leaf [expr {$sum / [llength $members]}]
    }
    set ordered {}
    set position $start
    set last_arrival {}
    while {[dict size $leaves]} {
        set best {}
        set best_cost {}
        dict for {leaf members} $leaves {
            set near [lindex [lsort -integer [lmap inst $members {distance $position [centre $inst]}]] 0]
            set cost [expr {double($near) / $dbu}]
            if {$last_arrival ne ""} {
                set late [expr {[dict get $arrival $leaf] - $last_arrival}]
                set cost [expr {$cost + $scan_order_skew_weight * max(0.0, $late)}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance {}
            for {set i 0} {$i < [llength $members]} {incr i} {
                set d [distance $position [centre [lindex $members $i]]]
                if {$nearest_distance eq "" || $d < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $d
                }
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend ordered $inst
            set position [centre $inst]
        }
        set last_arrival [dict get $arrival $best]
    }
    return $ordered
}

# Hop statistics of a chain: length in um, and how many hops change leaf
proc hop_figures {sequence} {
    global dbu
    set length 0
    set changes 0
    set previous {}
    foreach inst $sequence {
        if {$previous ne ""} {
            set length [expr {$length + [distance [centre $previous] [centre $inst]]}]
            if {![is_lockup $inst] && ![is_lockup $previous]
                && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                incr changes
            }
        }
        set previous $inst
    }
    return [list [expr {double($length) / $dbu}] $changes]
}

# Output net of an element, made where the output has none
proc output_net {inst} {
    global block
    set iterm [$inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

# Reorder each chain within its own flops. Runs of one clock domain and
# edge keep their place, so the lockup latches stay between the trees
# where they were; only the order inside a run changes.
set lockup_lines [dict create]
set handle [open $flow_dir/scan_chains.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {lockup latch (\S+) from} $line -> name]} {
        dict set lockup_lines $name $line
    }
}
close $handle
set chain_report [open $flow_dir/scan_chains_ordered.rpt w]
set totals [dict create before_um 0.0 after_um 0.0 before_changes 0 after_changes 0 removed 0]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [trace_chain $index]
    set old_sequence [dict get $chain elements]
    set stale_buffers [dict get $chain stale]

    # Split into runs at each lockup latch and change of edge
    set runs {}
    set run {}
    set run_key {}
    foreach inst $old_sequence {
        if {[is_lockup $inst]} {
            if {[llength $run]} {
                lappend runs [list flops $run]
            }
            lappend runs [list lockup $inst]
            set run {}
            set run_key {}
            continue
        }
        set key [string match SDFL* [[$inst getMaster] getName]]
        if {$run_key ne "" && $key ne $run_key && [llength $run]} {
            lappend runs [list flops $run]
            set run {}
        }
        set run_key $key
        lappend run $inst
    }
    if {[llength $run]} {
        lappend runs [list flops $run]
    }

    # Order each run from the point where the chain enters it
    set head_driver [net_driver [dict get $chain head_net]]
    if {$head_driver ne "NULL"} {
        set position [centre [$head_driver getInst]]
    } else {
        set box [[lindex [[lindex [[dict get $chain head_net] getBTerms] 0] getBPins] 0] getBBox]
        set position [list [$box xMin] [$box yMin]]
    }
    set new_sequence {}
    foreach run $runs {
        lassign $run kind members
        if {$kind eq "lockup"} {
            lappend new_sequence $members
            set position [centre $members]
            continue
        }
        set ordered [order_run $members $position]
        lappend new_sequence {*}$ordered
        set position [centre [lindex $ordered end]]
    }
    if {[llength $new_sequence] != [llength $old_sequence]
        || [lsort $new_sequence] ne [lsort $old_sequence]} {
        stage_error "chain $index: the new order does not hold the chain's own elements"
    }

    # Take the chain apart and join it again in the new order
    foreach inst $new_sequence {
        [$inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]] disconnect
    }
    set previous_net [dict get $chain head_net]
    foreach inst $new_sequence {
        [$inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]] connect $previous_net
        set previous_net [output_net $inst]
    }
    # The port buffer on scan_out is kept from repair; lift that for the move
    set tail_load [dict get $chain tail_load]
    if {[catch {$tail_load getInst} tail_inst]} {
        set tail_inst NULL
    }
    set kept [expr {$tail_inst ne "NULL" && [$tail_inst isDoNotTouch]}]
    if {$kept} {
        $tail_inst setDoNotTouch 0
    }
    $tail_load disconnect
    $tail_load connect $previous_net
    if {$kept} {
        $tail_inst setDoNotTouch 1
    }

    # Remove the buffers that served the old hops and now drive nothing
    foreach inst $stale_buffers {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        dict incr totals removed
    }

    lassign [hop_figures $old_sequence] before_um before_changes
    lassign [hop_figures $new_sequence] after_um after_changes
    dict set totals before_um [expr {[dict get $totals before_um] + $before_um}]
    dict set totals after_um [expr {[dict get $totals after_um] + $after_um}]
    dict incr totals before_changes $before_changes
    dict incr totals after_changes $after_changes

    set flops 0
    foreach inst $new_sequence {
        if {[is_lockup $inst]} {
            if {![dict exists $lockup_lines [$inst getName]]} {
                stage_error "lockup latch [$inst getName] is not in the placement's chain report"
            }
            puts $chain_report [dict get $lockup_lines [$inst getName]]
        } else {
            incr flops
        }
    }
    puts $chain_report [format "chain %2d: %5d flops, scan_in\[%d\] to scan_out\[%d\], last %s" \
        $index $flops $index $index [[lindex $new_sequence end] getName]]
}
close $chain_report
dict with totals {
    report [format "scan hops: %.0f um and %d leaf changes before, %.0f um and %d after; %d hop buffers removed" \
        $before_um $before_changes $after_um $after_changes $removed]
}
report "chain order written to $flow_dir/scan_chains_ordered.rpt"

# Repair hold at both corners on the new chain order. The margin is that
# of the estimated wires after the tree (see the settings). Where a delay is
# needed, the kit's hold cells are free to use.
estimate_parasitics -placement
report [format "before hold repair: hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
repair_hold $hold_margin_tree
detailed_placement

set placement_report $flow_dir/check_scan_order_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "placement after hold repair is not legal: $message (see $placement_report)"
}
global_connect
check_supplies

# Report the timing at both corners
estimate_parasitics -placement
set timing_report $flow_dir/scan_order_timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set lines [list \
    "# After the chain order and hold repair, functional mode, worst of SS and FF, estimated wires, propagated clocks" \
    [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]] \
    "cells [dict get [area_figures] cells]" \
    [format "utilization_pct %.1f" [expr {100 * [dict get [area_figures] utilization]}]]]
set handle [open $flow_dir/scan_order_summary.rpt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
    report $line
}

save_stage 10_scan_order
