# Clock tree report

# The insertion delay plan holds for the functional clocks. scan_clk shifts
# at 100 MHz through the same trees from a pin further away, and its
# insertion delay is reported only.
set insertion_limit 300.0
set insertion_clocks {core_clk ring_clk}
set port_spread_share 0.05
set check_corner ss

# Ports whose registers must sit at the mean clock arrival, by mode and clock
set port_groups {
    func {
        core_clk {cmd_* event_* north_* rsp0_* rsp1_*}
        ring_clk {ring_in_* ring_out_*}
    }
    shift {
        scan_clk {scan_in[*] scan_out[*]}
    }
}

set failures {}
set report_lines {}

proc report {message} {
    lappend ::report_lines $message
    puts "clock: $message"
}

proc fail {message} {
    lappend ::failures $message
    report "FAIL: $message"
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
        finish
    }
}

# Write the report and end with the verdict
proc finish {} {
    if {[llength $::failures]} {
        set count [llength $::failures]
        report "FAIL, $count [expr {$count == 1 ? "check" : "checks"}] failed"
    } else {
        report "PASS, insertion delay and port register spread met at $::check_corner"
    }
    if {[info exists ::env(CLOCK_REPORT)]} {
        set handle [open $::env(CLOCK_REPORT) w]
        puts $handle [join $::report_lines "\n"]
        close $handle
    }
    exit [expr {[llength $::failures] ? 1 : 0}]
}

# Arrival of the active edge at a clock pin, midway between early and late,
# which takes the symmetric OCV derate back out
proc arrival {scene clock pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc spread {values} {
    set sorted [lsort -real $values]
    set total [tcl::mathop::+ {*}$values]
    list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

proc is_macro {inst} {
    expr {[get_property $inst is_macro] || [get_property $inst is_memory]}
}

if {[catch {
    set_thread_count $env(THREADS)

    # Check the inputs
    set def_file $env(CLOCK_DEF)
    if {$def_file eq ""} {
        fail "no DEF given"
        finish
    }
    set spef_file [expr {[info exists env(CLOCK_SPEF)] ? $env(CLOCK_SPEF) : ""}]
    if {[info exists env(LIBS_FF)]} {
        set libs_ff $env(LIBS_FF)
    } else {
        set libs_ff [string map {_SS_ _FF_} $env(LIBS_SS)]
    }
    set kit_files [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS) $env(LIBS_SS) $libs_ff $env(MACRO_LIBS)]
    foreach path [concat $kit_files $def_file $spef_file $env(SDC_FUNC) $env(SDC_SHIFT)] {
        require_file $path
    }

    # Read the kit at SS and FF; the macros have one typical view for both
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $env(LIBS_SS) $libs_ff $env(MACRO_LIBS)] {
        read_liberty $lib
    }
    set corner_libs [dict create \
        ss [concat $env(LIBS_SS) $env(MACRO_LIBS)] \
        ff [concat $libs_ff $env(MACRO_LIBS)]]

    # Read the layout and both modes' constraints
    read_def $def_file
    report "[file tail $def_file]: [llength [get_cells *]] instances"
    read_sdc -mode func $env(SDC_FUNC)
    read_sdc -mode shift $env(SDC_SHIFT)
    foreach mode [dict keys $port_groups] {
        foreach corner [dict keys $corner_libs] {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
        }
    }

    # Take wire parasitics from the SPEF, else estimate them from placement
    set unannotated {}
    if {$spef_file ne ""} {
        read_spef $spef_file
        report "parasitics from [file tail $spef_file]"
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        foreach line [split $text "\n"] {
            if {[regexp {^\s+(\S+)$} $line -> driver]} {
                dict set unannotated $driver 1
            }
        }
    } else {
        source $env(PLATFORM_DIR)/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        source $env(REPO_ROOT)/flow/settings.tcl
        set estimate "parasitics estimated from placement, no SPEF given"
        if {[info exists clock_estimate_layer]} {
            set_wire_rc -clock -layer $clock_estimate_layer
            append estimate ", clock wires as $clock_estimate_layer"
        }
        estimate_parasitics -placement
        report $estimate
    }

    dict for {mode clock_ports} $port_groups {
        set_mode $mode
        set_propagated_clock [all_clocks]

        dict for {clock patterns} $clock_ports {
            set clock_object [get_clocks -quiet $clock]
            if {![llength $clock_object]} {
                fail "$clock: mode $mode defines no such clock"
                continue
            }
            set period [get_property $clock_object period]
            set spread_limit [expr {$port_spread_share * $period}]

            # Refuse an ideal clock: a tree has buffers or inverters
            set network [get_fanout -from [get_property $clock_object sources] -only_cells -trace_arcs all]
            set tree_cells 0
            set gates 0
            foreach inst $network {
                if {[get_full_name $inst] eq ""} continue
                if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                    incr tree_cells
                } elseif {[get_property $inst is_clock_gate]} {
                    incr gates
                }
            }
            report "$clock ($mode, period [format %g $period] ps): $tree_cells tree buffers and inverters, $gates clock gates"
            if {$tree_cells == 0} {
                fail "$clock: no clock tree, the clock is ideal (no buffer or inverter between its source and its sinks)"
            }

            # Refuse a clock net that the SPEF leaves out, which would time as a bare pin
            set bare [lmap pin [get_fanout -from [get_property $clock_object sources] -trace_arcs all] {
                set name [get_full_name $pin]
                if {![dict exists $unannotated $name]} continue
                set name
            }]
            if {[llength $bare]} {
                fail "$clock: [llength $bare] clock net drivers have no parasitics in the SPEF, first [lindex $bare 0]"
            }

            # Split the sinks into registers and macros
            set registers {}
            set macros {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set inst [get_cells -of_objects $pin]
                if {[get_property $inst is_clock_gate]} continue
                if {[is_macro $inst]} {
                    lappend macros $pin
                } else {
                    lappend registers $pin
                }
            }
            set others [expr {[llength [all_registers -clock $clock -clock_pins]] - [llength $registers] - [llength $macros]}]
            report "$clock: [llength $registers] register clock pins, [llength $macros] macro clock pins,\
                $others latch or falling-edge clock pins left out"
            if {![llength $registers]} {
                fail "$clock: no register clock pin found"
                continue
            }

            # Find the port registers of the clock
            set inputs {}
            set outputs {}
            foreach port [get_ports $patterns] {
                if {[get_property $port direction] eq "input"} {
                    lappend inputs $port
                } else {
                    lappend outputs $port
                }
            }
            set port_cells {}
            if {[llength $inputs]} {
                foreach inst [get_fanout -from $inputs -endpoints_only -only_cells] {
                    dict set port_cells [get_full_name $inst] 1
                }
            }
            if {[llength $outputs]} {
                foreach inst [get_fanin -to $outputs -startpoints_only -only_cells] {
                    dict set port_cells [get_full_name $inst] 1
                }
            }
            set port_pins {}
            foreach pin [concat $registers $macros] {
                if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port_pins $pin
                }
            }
            report "$clock: [llength $port_pins] port registers on [llength $inputs] inputs and [llength $outputs] outputs"
            if {![llength $port_pins]} {
                fail "$clock: no port register found"
            }

            foreach corner [dict keys $corner_libs] {
                set scene ${mode}_$corner
                set times [dict create]
                set missing 0
                foreach pin [concat $registers $macros] {
                    set time [arrival $scene $clock $pin]
                    if {$time eq ""} {
                        incr missing
                        if {$missing <= 5} {
                            fail "$clock at $corner: no clock arrival at [get_full_name $pin]"
                        }
                        continue
                    }
                    dict set times [get_full_name $pin] $time
                }
                if {$missing > 5} {
                    fail "$clock at $corner: [expr {$missing - 5}] more clock pins have no arrival"
                }
                if {![dict size $times]} {
                    fail "$clock at $corner: the arrival report is empty"
                    continue
                }

                # Insertion delay and skew of each kind of sink
                foreach {kind pins} [list registers $registers macros $macros] {
                    set values [lmap pin $pins {
                        set name [get_full_name $pin]
                        if {![dict exists $times $name]} continue
                        dict get $times $name
                    }]
                    if {![llength $values]} {
                        if {$kind eq "registers"} {
                            fail "$clock at $corner: no register arrival"
                        }
                        continue
                    }
                    lassign [spread $values] least mean most
                    report [format "%s at %s, %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                        $clock $corner $kind [llength $values] $least $mean $most [expr {$most - $least}]]
                    if {$corner eq $check_corner && $clock in $insertion_clocks && $most > $insertion_limit} {
                        fail [format "%s at %s: %s insertion delay reaches %.1f ps, above %.0f ps" \
                            $clock $corner $kind $most $insertion_limit]
                    }
                }

                # Port registers against their own mean arrival
                set values [lmap pin $port_pins {
                    set name [get_full_name $pin]
                    if {![dict exists $times $name]} continue
                    dict get $times $name
                }]
                if {![llength $values]} {
                    fail "$clock at $corner: no port register arrival"
                    continue
                }
                lassign [spread $values] least mean most
                set furthest [expr {max($most - $mean, $mean - $least)}]
                report [format "%s at %s, port registers: %d, mean arrival %.1f ps, spread -%.1f +%.1f ps, limit %.1f ps" \
                    $clock $corner [llength $values] $mean [expr {$mean - $least}] [expr {$most - $mean}] $spread_limit]
                if {$corner eq $check_corner && $furthest > $spread_limit} {
                    set worst ""
                    foreach pin $port_pins {
                        set name [get_full_name $pin]
                        if {[dict exists $times $name] && abs([dict get $times $name] - $mean) >= $furthest - 1e-6} {
                            set worst $name
                            break
                        }
                    }
                    fail [format "%s at %s: port register %s lies %.1f ps from the mean, limit %.1f ps" \
                        $clock $corner $worst $furthest $spread_limit]
                }
            }
        }
    }
} message]} {
    fail "the report stopped: $message"
}

finish
