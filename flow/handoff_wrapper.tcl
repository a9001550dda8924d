# View check: the block by its Liberty in a wrapper against flat timing

source $env(REPO_ROOT)/flow/handoff_procs.tcl

set top $env(DESIGN_TOP)
set check_dir $env(HANDOFF_CHECK_DIR)
file mkdir $check_dir

# Read the flat results of the corner under test
require_file $env(HANDOFF_FLAT_RESULT)
set handle [open $env(HANDOFF_FLAT_RESULT)]
set flat [read $handle]
close $handle
set corner [dict get $flat corner]
set lib $env(HANDOFF_CHECK_LIB)
require_file $lib

# Write a wrapper with the block's ports, taken from the netlist's header
set declarations {}
set handle [open $env(HANDOFF_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
        break
    }
}
close $handle
if {![llength $declarations]} {
    handoff_error "no port declarations in $env(HANDOFF_NETLIST)"
}
set wrapper $check_dir/${top}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${top}_wrapper ([join [lmap d $declarations {lindex $d 2}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "  $direction $range $name;"
}
puts $handle "  $top block ([join [lmap d $declarations {format .%s(%s) [lindex $d 2] [lindex $d 2]}] {, }]);"
puts $handle "endmodule"
close $handle

foreach kit_lib [corner_libs $corner] {
    read_liberty $kit_lib
}
read_liberty $lib
read_verilog $wrapper
link_design ${top}_wrapper
report "wrapper at $corner with [file tail $lib]"

# Clocks and their relation from the top's constraints, the port
# environment of the block's own
read_strict_sdc $env(HANDOFF_TOP_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Give each port the time the flat run had there. The flat arrival at an
# input already holds its driving cell's delay, so each input gets the delay
# whose arrival at the port equals the flat one, as each output gets the
# delay whose required time equals the flat one.
proc path_end {port check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {[get_property [get_ports $port] direction] eq "input"} {
        return [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
    }
    return [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
}

proc arrival_at_port {end} {
    get_property [lindex [get_property $end points] 0] arrival
}

proc required_at_port {end check} {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}
}

dict for {port checks} [dict get $flat results] {
    set direction [get_property [get_ports $port] direction]
    dict for {check figures} $checks {
        set side [expr {$check eq "setup" ? "-max" : "-min"}]
        set clock [dict get $figures clock]
        set at_port [dict get $figures at_port]
        if {$direction eq "input"} {
            set_input_delay $side -clock $clock 0 [get_ports $port]
        } else {
            set_output_delay $side -clock $clock 0 [get_ports $port]
        }
        set end [path_end $port $check]
        if {$end eq ""} {
            handoff_error "$port: the view has no $check path"
        }
        if {$direction eq "input"} {
            set_input_delay $side -clock $clock [expr {$at_port - [arrival_at_port $end]}] [get_ports $port]
        } else {
            set_output_delay $side -clock $clock [expr {[required_at_port $end $check] - $at_port}] [get_ports $port]
        }
    }
}

# Compare the slacks with the underated flat ones
set bound $env(HANDOFF_CHECK_BOUND)
set worst 0.0
set lines [list [format "%-16s %-5s %10s %10s %10s %8s" port check derated flat view diff]]
dict for {port checks} [dict get $flat results] {
    dict for {check figures} $checks {
        set end [path_end $port $check]
        if {$end eq ""} {
            handoff_error "$port: the view has no $check path"
        }
        set view [get_property $end slack]
        set flat_slack [dict get $figures slack]
        set derated [dict get $flat derated $port $check slack]
        set diff [expr {$view - $flat_slack}]
        set worst [expr {max($worst, abs($diff))}]
        lappend lines [format "%-16s %-5s %10.2f %10.2f %10.2f %8.2f" $port $check $derated $flat_slack $view $diff]
    }
}
foreach line $lines {
    report $line
}
set verdict [expr {$worst <= $bound ? "PASS" : "FAIL"}]
report [format "%s: flat %s against %s, largest difference %.2f ps, bound %.1f ps" \
    $verdict $corner [file tail $lib] $worst $bound]
if {$verdict eq "FAIL"} {
    exit 1
}
