# Hand-off procedures

set_thread_count $env(HANDOFF_THREADS)

# Print a line that make shows
proc report {message} {
    puts "handoff: $message"
}

# Stop the session with a message that make shows
proc handoff_error {message} {
    puts "ERROR: $message"
    exit 1
}

proc require_file {path} {
    if {![file exists $path]} {
        handoff_error "$path is missing"
    }
}

proc corner_libs {corner} {
    concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)
}

# Read the routed netlist with the kit's cells at one corner
proc load_netlist {corner netlist} {
    require_file $netlist
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $::env(DESIGN_TOP)
    report "read [file tail $netlist] at $corner"
}

# Source an SDC and refuse a query in it that matches nothing
proc read_strict_sdc {sdc} {
    require_file $sdc
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set result [::strict_QUERY {*}$args]
            if {"-of_objects" ni $args && "-quiet" ni $args && ![llength $result]} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $result
        }]
    }
    set ::sdc_misses {}
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        handoff_error "reading $sdc: $message"
    }
    foreach miss $::sdc_misses {
        puts "ERROR: $sdc: $miss matches nothing"
    }
    if {[llength $::sdc_misses]} {
        handoff_error "[llength $::sdc_misses] queries in [file tail $sdc] match nothing"
    }
    report "read [file tail $sdc]: every query matches"
}
