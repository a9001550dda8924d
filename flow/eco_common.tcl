# Engineering change: shared steps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {u_lane_a u_lane_b}

# Give the worst setup slack at SS or hold slack at FF of the lane loop,
# from old_value through the ALU to new_value, and of every path into
# new_value
proc lane_slack {lane kind {from old_value}} {
    set corner [expr {$kind eq "max" ? "slow" : "fast"}]
    set ends [get_pins "$lane.new_value*/D"]
    if {$from eq "any"} {
        set paths [find_timing_paths -to $ends -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
    } else {
        set starts [get_pins "$lane.$from*/CLK"]
        set paths [find_timing_paths -from $starts -to $ends -path_delay $kind -corner $corner \
            -sort_by_slack -group_path_count 1]
    }
    if {![llength $paths]} {
        stage_error "no timed path into $lane.new_value"
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_lane_slacks {label} {
    foreach lane $::lanes {
        report [format "%s %s: loop setup_ss_ps %.1f hold_ff_ps %.1f, every path into new_value setup_ss_ps %.1f hold_ff_ps %.1f" \
            $label $lane [lane_slack $lane max] [lane_slack $lane min] [lane_slack $lane max any] [lane_slack $lane min any]]
    }
}

# Tell fill cells from the rest
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# Read the cells of the start database from the record of the first stage
proc read_start_cells {} {
    set cells [dict create]
    set handle [open $::flow_dir/eco_start_cells.txt]
    while {[gets $handle line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $cells
}

# Lock the cells of the start database around legalization, so that only
# new cells move, and give each its own status back after. Tap cells read
# as LOCKED, so a plain unlock would free them too.
proc lock_unchanged {} {
    set ::saved_status [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        dict set ::saved_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc unlock_unchanged {} {
    dict for {name status} $::saved_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
