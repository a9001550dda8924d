# Engineering change: netlist edits, placement, repair and routing

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
read_db $env(ECO_START)
source $env(REPO_ROOT)/flow/eco_common.tcl
source $env(ECO_EDITS)

set_wire_parasitics
set_dont_use $env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Measure the room around each lane's ALU: the free sites, fill counted as
# free, in a box around the fan-in cells of new_value grown by room_reach
set room_reach 10.0
set eco_widths 0
foreach cell $eco_new_cells {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    incr eco_widths [$master getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set average_sites [expr {double($eco_widths) / $site_width / [llength $eco_new_cells]}]
report [format "ECO cells: %d, average width %.2f sites" [llength $eco_new_cells] $average_sites]

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|ASYNC)} [$master getName]]}]
}

foreach lane $lanes {
    set cone [dict create]
    set queue {}
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match "$lane.new_value*" [$inst getName]]} {
            lappend queue [[$inst findITerm D] getNet]
            lappend registers [$inst getName]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cone [$inst getName]] || [is_register $inst]} continue
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    foreach {group names} [list "fan-in cells of new_value" [dict keys $cone] "new_value registers" $registers] {
    set xs {}
    set ys {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set reach [expr {round($room_reach * $dbu)}]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
    set total 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        set left [expr {max([$box xMin], $x0)}]
        set right [expr {min([$box xMax], $x1)}]
        if {$right > $left} {
            incr total [expr {($right - $left) / $site_width}]
        }
    }
    set taken 0
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        set left [expr {max([$box xMin], $x0)}]
        set right [expr {min([$box xMax], $x1)}]
        if {$right > $left} {
            incr taken [expr {($right - $left) / $site_width}]
        }
    }
    set free [expr {$total - $taken}]
    report [format "room %s: %d %s in (%.1f %.1f) to (%.1f %.1f) um with %.0f um around, %d of %d sites free, room for %d ECO cells" \
        $lane [llength $names] $group [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $room_reach $free $total \
        [expr {int($free / $average_sites)}]]
    }
}

# Time the start database on its routed wires
time_routed_mode $env(SDC_FUNC) eco_before
report_lane_slacks "before"
report [format "before: design setup_worst_slack_ps %.1f hold_worst_slack_ps %.1f" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Record where each cell stands and how each net is wired, to find later
# what the change moved
set start_cells [dict create]
set handle [open $flow_dir/eco_start_cells.txt w]
set fill_handle [open $flow_dir/eco_start_fill.txt w]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        puts $fill_handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        continue
    }
    dict set start_cells [$inst getName] 1
    set location [$inst getLocation]
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
close $handle
close $fill_handle
set handle [open $flow_dir/eco_start_wires.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    puts $handle [list [$net getName] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle

remove_fillers
global_route -start_incremental

# Apply the netlist edits
foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
foreach cell $eco_new_cells {
    lassign $cell name master
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
set touched [dict create]
foreach pin $eco_new_pins {
    lassign $pin name term net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stage_error "net $net_name of the edits is missing"
    }
    [[$block findInst $name] findITerm $term] connect $net
    dict set touched $net_name 1
}
foreach move $eco_moved_pins {
    lassign $move name term old new
    set iterm [[$block findInst $name] findITerm $term]
    if {[[$iterm getNet] getName] ne $old} {
        stage_error "$name/$term is on [[$iterm getNet] getName], not on $old"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new]
    dict set touched $old 1
    dict set touched $new 1
}

# Sweep the gates that the edits left without loads, and refuse one that
# still drives something
foreach name $eco_removed_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    stage_error "$name still drives [[$other getInst] getName] on [$net getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                stage_error "$name still drives a port"
            }
        }
        dict set touched [$net getName] 1
    }
    if {[$inst isDoNotTouch]} {
        stage_error "$name is to be swept but is marked dont_touch"
    }
    odb::dbInst_destroy $inst
}
set destroyed 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $net_name
        incr destroyed
    }
}
report "edits: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_moved_pins] register pins moved, $destroyed nets emptied"

# Start each new cell at the mean place of the cells that drive its inputs
# and take its output, and let the legalizer find free sites for them with
# every other cell locked
set new_names [lmap cell $eco_new_cells {lindex $cell 0}]
set placed [dict create]
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new_names]} {incr pass} {
    foreach name $new_names {
        if {[dict exists $placed $name]} continue
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        set register_load ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst && [is_register [$other getInst]]} {
                    set register_load [$other getInst]
                }
            }
        }
        # A cell that drives a register goes beside it, and one that only
        # takes an existing net goes beside that net's driver
        if {$register_load ne ""} {
            $inst setLocation {*}[$register_load getLocation]
            $inst setPlacementStatus PLACED
            dict set placed $name 1
            continue
        }
        # Count the driver of each input net and the loads of the output,
        # ports at their pins: the other loads of a wide input net, such as
        # an opcode bit, would pull the cell away from its own path
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$other isOutputSignal] == $output} continue
                if {[string match "eco_*" [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
                lappend xs [lindex [$neighbour getLocation] 0]
                lappend ys [lindex [$neighbour getLocation] 1]
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
}
if {[dict size $placed] < [llength $new_names]} {
    stage_error "[expr {[llength $new_names] - [dict size $placed]}] new cells have no placed neighbour"
}

lock_unchanged
detailed_placement
unlock_unchanged
global_connect

# Repair only the changed logic: every other cell and every net that the
# edits did not touch are left as they are
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_remap
# Hold is repaired to the routed margin of the flow's own shift ECO: a few
# scan hops of the start sit just under the placement margin, and padding
# them would move their neighbours
repair_hold $hold_margin_routed -skip_cell_moves -skip_placing_again -skip_remap
lock_unchanged
detailed_placement
unlock_unchanged

# Route the nets whose pins changed or moved again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    set changed [dict exists $touched $name]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        dict set touched $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
report "nets to route again: $rerouted"
set handle [open $flow_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
detailed_route -output_drc $flow_dir/eco_route_drc.rpt -verbose 1
global_connect
check_supplies

# Free every cell and net again
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Time the changed layout on its routed wires
read_routed_parasitics eco_after
report_lane_slacks "routed"

# Move the cells of the late paths into the lanes' new_value, of any other
# late path through the change's cells, and of any other path under the
# margin (the start meets it everywhere, so such a path is the change's: a
# new load on an old net), to SLVT in place, pass by pass, until every such
# path has the setup margin at SS. The SLVT view has the same footprint and
# pins, so no cell moves and no wire changes.
set swapped [dict create]
set new_cells [get_cells [lmap cell $eco_new_cells {lindex $cell 0}]]
for {set pass 0} {$pass < 10} {incr pass} {
    set count 0
    set path_sets [list [find_timing_paths -through $new_cells -path_delay max -corner slow \
        -sort_by_slack -group_path_count 1000 -endpoint_path_count 3 -slack_max $setup_margin]]
    lappend path_sets [find_timing_paths -path_delay max -corner slow \
        -sort_by_slack -group_path_count 1000 -endpoint_path_count 3 -slack_max $setup_margin]
    foreach lane $lanes {
        lappend path_sets [find_timing_paths -to [get_pins "$lane.new_value*/D"] -path_delay max -corner slow \
            -sort_by_slack -group_path_count 1000 -endpoint_path_count 3 -slack_max $setup_margin]
    }
    foreach paths $path_sets {
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
                # Hold cells keep their delay, which their hold needs
                if {$inst eq "NULL" || [is_register $inst] || [string match HB* [[$inst getMaster] getName]]} continue
                if {![regexp {^(\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} continue
                set master [[ord::get_db] findMaster ${base}SL]
                if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} continue
                $inst swapMaster $master
                dict set swapped [$inst getName] 1
                incr count
            }
        }
    }
    if {!$count} break
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] getName] eq $tap_cell} continue
    incr cells
    incr slvt [string match *_SL [[$inst getMaster] getName]]
}
report [format "cells moved to SLVT in place: %d, SLVT cells now %d of %d (%.1f%%)" \
    [dict size $swapped] $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_lane_slacks "after"
report [format "after: design setup_worst_slack_ps %.1f hold_worst_slack_ps %.1f" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage eco_route
