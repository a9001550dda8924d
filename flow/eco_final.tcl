# Engineering change: fill, checks against the start, extraction and timing

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage eco_shift
source $env(REPO_ROOT)/flow/eco_common.tcl

# Fill the rows again and check the placement
filler_placement $fill_cells
global_connect
check_supplies
set placement_report $flow_dir/check_final_placement.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    stage_error "filled placement is not legal: $message (see $placement_report)"
}

# Compare every cell with the start: none of the start may have moved or
# turned, only new cells may stand where fill stood
set start_cells [read_start_cells]
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![is_fill $inst]} {
            lappend added $name
        }
        continue
    }
    dict set present $name 1
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]
set handle [open $flow_dir/eco_cells.rpt w]
puts $handle "# added\n[join $added \n]\n# removed\n[join $removed \n]\n# resized\n[join $resized \n]\n# moved\n[join $moved \n]"
close $handle
report "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
if {[llength $moved]} {
    stage_error "[llength $moved] cells of the start moved, such as [lindex $moved 0] (see $flow_dir/eco_cells.rpt)"
}

# Compare the fill with the start's
set handle [open $flow_dir/eco_start_fill.txt]
set fill_changed 0
set fill_total 0
while {[gets $handle line] >= 0} {
    lassign $line name master x y
    incr fill_total
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
        incr fill_changed
    }
}
close $handle
report "fill cells of the start taken out or changed: $fill_changed of $fill_total"

# Compare the wiring: nets that the change routed again, and nets that the
# router moved unasked
set handle [open $flow_dir/eco_nets.txt]
set asked [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set asked $name 1
}
close $handle
set handle [open $flow_dir/eco_start_wires.txt]
set unasked {}
while {[gets $handle line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $asked $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unasked $name
        continue
    }
    set wire [$net getWire]
    set box [$wire getBBox]
    if {[list $name [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $line} {
        lappend unasked $name
    }
}
close $handle
set handle [open $flow_dir/eco_nets.rpt w]
puts $handle "# routed again\n[join [lsort [dict keys $asked]] \n]\n# moved by the router unasked\n[join $unasked \n]"
close $handle
report "nets routed again [dict size $asked], moved by the router unasked [llength $unasked]"

# Extract the routed wires and time them
time_routed_mode $env(SDC_FUNC) 12_final
report_lane_slacks "final"
set timing_report $flow_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach lane $lanes {
    report_checks -path_delay max -corner slow -to [get_pins "$lane.new_value*/D"] -digits 1 >> $timing_report
    report_checks -path_delay min -corner fast -to [get_pins "$lane.new_value*/D"] -digits 1 >> $timing_report
}

set area [area_figures]
set lines [list \
    "# Routed and extracted, functional mode, worst of SS and FF, propagated clocks" \
    [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]] \
    "cells [dict get $area cells]" \
    [format "cell_area_um2 %.1f" [dict get $area cell_area]] \
    [format "utilization_pct %.1f" [expr {100 * [dict get $area utilization]}]] \
    "cells_added [llength $added]" \
    "cells_removed [llength $removed]" \
    "cells_resized [llength $resized]" \
    "nets_rerouted [dict size $asked]" \
    "nets_moved_unasked [llength $unasked]"]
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
