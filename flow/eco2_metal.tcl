# Opcode 11: the patch wired onto spare gates, and only its nets routed

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
read_db $env(ECO2_START)
source $env(ECO2_EDITS)

set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the patch points' slack on the start layout, for the record
time_routed_mode $env(SDC_FUNC) eco2_before
set handle [open $flow_dir/eco2_points_before.rpt w]
foreach move [concat $eco2_moves $eco2_ties] {
    lassign $move inst pin
    set paths [find_timing_paths -through [get_pins $inst/$pin] -path_delay max -corner slow -group_path_count 1]
    puts $handle [format "%s/%s setup_ss_ps %.1f" $inst $pin [get_property [lindex $paths 0] slack]]
}
close $handle
report [format "before: setup_worst_slack_ps %.1f hold_worst_slack_ps %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Record every cell's place and master, to show afterwards that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Wire the spare gates: every input leaves its tie net for the patch's net,
# and the output drives a new net
set touched [dict create]
proc move_pin {inst_name pin old new} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        stage_error "$inst_name of the edits is missing"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        stage_error "$inst_name/$pin is not on $old"
    }
    set target [$::block findNet $new]
    if {$target eq "NULL"} {
        stage_error "net $new of the edits is missing"
    }
    $iterm disconnect
    $iterm connect $target
    dict set ::touched $old 1
    dict set ::touched $new 1
}
foreach gate $eco2_gates {
    lassign $gate spare output_net output_pin connections
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {FIXED FIRM}} {
        stage_error "spare $spare is missing or not fixed"
    }
    regexp {^(spare_\w+_\d\d)_\w+$} $spare -> cluster
    odb::dbNet_create $block $output_net
    [$inst findITerm $output_pin] connect [$block findNet $output_net]
    dict set touched $output_net 1
}
foreach gate $eco2_gates {
    lassign $gate spare output_net output_pin connections
    regexp {^(spare_\w+_\d\d)_\w+$} $spare -> cluster
    foreach {pin net} $connections {
        if {$net ne "${cluster}_low"} {
            move_pin $spare $pin ${cluster}_low $net
        }
    }
}

# Move the patched loads to the spares' outputs, and tie the constant pins
# to a spare cluster's low net
foreach move $eco2_moves {
    move_pin {*}$move
}
foreach tie $eco2_ties {
    move_pin {*}$tie
}
report "edits: [llength $eco2_gates] spare gates wired, [llength $eco2_moves] load pins moved, [llength $eco2_ties] pins tied low"

# Route only the nets whose pins changed. Every other signal net is held
# as a special net while the router runs, since the router moves the wires
# of ordinary nets to make way, and a held net's wires are then fixed
# obstacles.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set handle [open $flow_dir/eco2_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
report "nets to route again: [dict size $touched]"
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setSpecial
        lappend held $net
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/eco2_congestion.rpt
detailed_route -output_drc $flow_dir/eco2_route_drc.rpt -bridge_antennas -verbose 1
global_connect
check_supplies
foreach net $held {
    $net clearSpecial
}

# Check the whole layout again once the held nets are ordinary
proc count_markers {path} {
    if {![file exists $path]} {
        stage_error "$path is missing"
    }
    set count 0
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr count
        }
    }
    close $handle
    return $count
}
set route_markers [count_markers $flow_dir/eco2_route_drc.rpt]
drt::check_drc -output_file $flow_dir/eco2_check_drc.rpt
set check_markers [count_markers $flow_dir/eco2_check_drc.rpt]
if {$route_markers || $check_markers} {
    stage_error "routing violations: $route_markers left by the router, $check_markers found by the check"
}
report "held nets: [llength $held], routing violations on the changed layout: 0"

# Refuse any change to a cell: the change is in the metal layers alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
    stage_error "cells changed in a metal-only change: [llength $changed], such as [lindex $changed 0]"
}
report "cells: [dict size $start_cells], none added, removed, resized or moved"

save_stage eco2_route
