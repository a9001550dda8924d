# Flat timing of port paths, for the view check

source $env(REPO_ROOT)/flow/handoff_procs.tcl

set corner $env(HANDOFF_CORNER)
load_netlist $corner $env(HANDOFF_NETLIST)
require_file $env(HANDOFF_SPEF)
read_spef $env(HANDOFF_SPEF)
read_strict_sdc $env(HANDOFF_FUNC_SDC)

# Report the clock latency at the registers, with the derates, for the
# top's clock tree
with_output_to_variable latency {
    report_clock_latency -clocks [all_clocks] -digits 1
}
set handle [open [file rootname $env(HANDOFF_FLAT_RESULT)].latency.rpt w]
puts $handle $latency
close $handle
foreach line [split $latency "\n"] {
    if {[string trim $line] ne ""} {
        report "latency: $line"
    }
}

# Keep, for each port and check, the slack and the time at the port: the
# arrival for an input and the required time for an output
proc time_ports {ports} {
    global corner
    set results {}
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
            } else {
                set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
            }
            if {![llength $ends]} {
                handoff_error "$port: no $check path at $corner"
            }
            set end [lindex $ends 0]
            set points [get_property $end points]
            set slack [get_property $end slack]
            set arrival [get_property [lindex $points end] arrival]
            if {$direction eq "input"} {
                set at_port [get_property [lindex $points 0] arrival]
                set clock [get_name [get_property $end startpoint_clock]]
            } elseif {$check eq "setup"} {
                set at_port [expr {$arrival + $slack}]
                set clock [get_name [get_property $end endpoint_clock]]
            } else {
                set at_port [expr {$arrival - $slack}]
                set clock [get_name [get_property $end endpoint_clock]]
            }
            set endpoint [get_full_name [get_property [lindex $points end] pin]]
            dict set results $port $check [dict create slack $slack at_port $at_port clock $clock endpoint $endpoint]
            report [format "%-16s %-5s %-8s slack %8.2f ps, at port %8.2f ps, %s" \
                $port $check $clock $slack $at_port $endpoint]
        }
    }
    return $results
}

# Time the ports with the sign-off derates, then with none: the timing
# model carries no derate, so the view is compared with the second
report "with the derates of the constraints"
set derated [time_ports $env(HANDOFF_CHECK_PORTS)]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    set_timing_derate -cell_delay -early 1.0 $macro
    set_timing_derate -cell_delay -late 1.0 $macro
}
report "without derates"
set plain [time_ports $env(HANDOFF_CHECK_PORTS)]

set handle [open $env(HANDOFF_FLAT_RESULT) w]
puts $handle [list corner $corner derated $derated results $plain]
close $handle
