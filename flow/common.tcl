# Layout session set-up

source $env(REPO_ROOT)/flow/settings.tcl
set flow_dir $env(FLOW_DIR)
set_thread_count $env(THREADS)

# Read the kit: technology, cells and macros. Stages up to placement time
# the slow corner alone; from the clock tree on, a stage sets kit_corners
# to {slow fast} before it sources this file, so hold is repaired at FF.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
if {![info exists kit_corners]} {
    set kit_corners slow
}
set corner_libs [dict create slow $env(LIBS_SS) fast $env(LIBS_FF)]
if {[llength $kit_corners] > 1} {
    define_corners {*}$kit_corners
    foreach corner $kit_corners {
        foreach lib [concat [dict get $corner_libs $corner] $env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [dict get $corner_libs $kit_corners] $env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Repair hold with the kit's hold cells, which the layout frees for this
# repair alone. They fall under the weak-size pattern of the dont-use list,
# which synthesis shares, so the frozen netlist does not change.
proc repair_hold {margin args} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::env(HOLD_CELLS)
}

# Give setup back where a hold cell stands on a late path. A hold cell that
# later repairs left with hold to spare is moved to a faster threshold
# voltage in place, with the same footprint and wires, while the hold slack
# through it stays at the routed margin or above. Timing must be loaded.
proc recover_setup_at_hold_cells {} {
    global setup_margin hold_margin_routed
    set faster {_R _L _L _SL}
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match HB* $master] || [string match *_SL $master]} continue
        set pin [get_pins "[$inst getName]/Y"]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin} {
            lappend candidates [list $setup $inst]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set pin [get_pins "[$inst getName]/Y"]
        while 1 {
            set master [[$inst getMaster] getName]
            set suffix [string range $master [string last _ $master] end]
            if {$suffix eq "_SL"} break
            set next [[ord::get_db] findMaster "[string range $master 0 [string last _ $master]-1][dict get $faster $suffix]"]
            set setup [get_property $pin slack_max]
            if {$setup >= $setup_margin} break
            $inst swapMaster $next
            if {[get_property $pin slack_min] < $hold_margin_routed || [get_property $pin slack_max] <= $setup} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            incr swapped
        }
    }
    report "[llength $candidates] hold cells on paths under the setup margin, $swapped threshold voltage swaps"
}

# Print a line of the stage's report, which make shows
proc report {message} {
    puts "flow: $message"
}

# Stop a stage with a message that make shows
proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

# Run the layout tool's own step for this point of the flow, where tools/
# has one
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        return
    }
    set path [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $path]} {
        report "hook $name"
        uplevel #0 [list source $path]
    }
}

# Load the database that the previous stage saved
proc load_stage {name} {
    global flow_dir
    set path $flow_dir/$name.odb
    if {![file exists $path]} {
        stage_error "$path is missing; run the stage that makes it"
    }
    read_db $path
}

# Save the database and its DEF for the next stage
proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
    report "saved $name.odb and $name.def"
}

# Wire parasitics of the kit; the kit leaves M8 and M9 without resistance,
# which stops the drop analysis.
proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Give the cut layers the kit's via resistances, which the technology LEF
# lacks. The kit's wire values are read in a safe interpreter that takes
# only their two commands, so any other command in them stops the stage.
proc set_via_resistances {} {
    set kit [interp create -safe]
    $kit alias set_wire_rc list
    $kit alias set_layer_rc apply {{args} {
        if {[dict exists $args -via]} {
            set layer [[ord::get_db_tech] findLayer [dict get $args -via]]
            $layer setResistance [sta::resistance_ui_sta [dict get $args -resistance]]
            incr ::via_layers
        }
    }}
    set ::via_layers 0
    $kit invokehidden source $::env(PLATFORM_DIR)/setRC.tcl
    interp delete $kit
    if {!$::via_layers} {
        stage_error "setRC.tcl gives no via resistance"
    }
}

# Extract the routed wires and read them for every corner
proc read_routed_parasitics {name} {
    global flow_dir kit_corners
    set_via_resistances
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner $kit_corners {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}

# Time the routed wires under a mode's constraints. The parasitics go in
# before the constraints, so that the register the port delays count from
# is chosen on the routed clock tree, and again after them, because the
# timer keeps the nets it reduced while the constraints asked for arrivals.
proc time_routed_mode {sdc name} {
    global flow_dir kit_corners
    read_routed_parasitics $name
    read_tree_constraints $sdc
    foreach corner $kit_corners {
        read_spef -corner $corner $flow_dir/$name.spef
    }
}

# Read the constraints and refuse any object query in them that finds
# nothing, so a renamed port or cell cannot drop a constraint unseen.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set result [::strict_QUERY {*}$args]
            if {"-of_objects" in $args || "-quiet" in $args} {
                return $result
            }
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {![llength $patterns]} {
                set patterns [list *]
            }
            foreach pattern $patterns {
                if {![llength [::strict_QUERY {*}$options $pattern]]} {
                    lappend ::constraint_misses "QUERY $options $pattern"
                }
            }
            return $result
        }]
    }
    set ::constraint_misses {}
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        stage_error "reading $sdc: $message"
    }
    if {[llength $::constraint_misses]} {
        foreach miss $::constraint_misses {
            puts "ERROR: $sdc: $miss matches nothing"
        }
        stage_error "[llength $::constraint_misses] constraint queries match nothing"
    }
    report "read [file tail $sdc]: every query matches"
}

# Read the functional constraints again once the tree is built, so port
# budgets count from the mean clock arrival of the port registers
proc read_tree_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Sum the area of the cells, taps and fillers aside, and of the macros against the core
proc area_figures {} {
    global tap_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set figures [dict create cells 0 cell_area 0.0 macro_area 0.0 \
        core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } elseif {[$master getName] ne $tap_cell && [$master getName] ni $::fill_cells} {
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            dict incr figures cells
        }
    }
    dict with figures {
        dict set figures utilization [expr {($cell_area + $macro_area) / $core_area}]
    }
    return $figures
}

# Refuse a timing endpoint that no constraint reaches
proc check_constrained {} {
    set setup_report [file join $::flow_dir check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $setup_report
    set handle [open $setup_report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        stage_error "the constraints leave timing endpoints open (see $setup_report)"
    }
    report "every timing endpoint is constrained"
}

# Refuse an instance whose supply pins are not on the supply nets
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} {
                    puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        stage_error "$open supply pins are unconnected"
    }
    report "every supply pin is on a supply net"
}

# Refuse a supply net whose grid does not reach every pin
proc check_supplies {} {
    check_supply_pins
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stage_error "supply net $net fails its grid check: $message"
        }
    }
    report "VDD and VSS reach every supply pin"
}
