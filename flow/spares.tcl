# Spare cells

source $env(REPO_ROOT)/flow/common.tcl
load_stage 8_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Look up the kit's cells of a cluster
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    stage_error "the kit has no cell $spare_tie_cell"
}
set gate_masters {}
foreach {role cell} $spare_gates {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        stage_error "the kit has no cell $cell"
    }
    lappend gate_masters $role $master
}

# Boxes that a cluster must keep clear of: macros with their halo
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set cluster_width 0
foreach {role master} $gate_masters {
    incr cluster_width [$master getWidth]
}
incr cluster_width [$tie_master getWidth]
set cluster_height [$tie_master getHeight]

proc free_spot {x y} {
    global keep_out core cluster_width cluster_height
    if {$x < [$core xMin] || $y < [$core yMin]
        || $x + $cluster_width > [$core xMax] || $y + $cluster_height > [$core yMax]} {
        return 0
    }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $cluster_width > $x0 && $y < $y1 && $y + $cluster_height > $y0} {
            return 0
        }
    }
    return 1
}

# Make one cluster at a point: its tie cell, then each gate with every
# input on the tie cell's output
proc make_cluster {group number x y} {
    global block tie_master gate_masters
    set prefix [format "spare_%s_%02d" $group $number]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {role master} $gate_masters {
        set gate [odb::dbInst_create $block $master ${prefix}_$role]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$gate findITerm [$mterm getName]] connect $low
            }
        }
        lappend cells $gate
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    return $cells
}

# Groups where changes are likely: clusters on a grid around the centroid
# of the unit's registers, nearest points first
set spares {}
set placed_points {}
set step_x [expr {round($spare_group_step_x * $dbu)}]
set step_y [expr {round($spare_group_step_y * $dbu)}]
foreach {group unit count} $spare_groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        stage_error "unit $unit has no register to place spares beside"
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set points {}
    for {set i -12} {$i <= 12} {incr i} {
        for {set j -12} {$j <= 12} {incr j} {
            set x [expr {$cx + $i * $step_x}]
            set y [expr {$cy + $j * $step_y}]
            lappend points [list [expr {hypot($i * $step_x, $j * $step_y)}] $x $y]
        }
    }
    set made 0
    foreach point [lsort -real -index 0 $points] {
        lassign $point - x y
        if {$made == $count} break
        if {![free_spot $x $y] || [lsearch -exact $placed_points "$x $y"] >= 0} continue
        lappend spares {*}[make_cluster $group $made $x $y]
        lappend placed_points "$x $y"
        incr made
    }
    if {$made < $count} {
        stage_error "only $made of $count spare clusters of $group found room"
    }
    report [format "spares: %d clusters of %s around %.1f %.1f um" $count $group \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}

# An even spread over the standard-cell area, one cluster a grid point
set pitch [expr {round($spare_spread_pitch * $dbu)}]
set made 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y + $cluster_height < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $cluster_width < [$core xMax]} {incr x $pitch} {
        if {![free_spot $x $y]} continue
        lappend spares {*}[make_cluster spread $made $x $y]
        incr made
    }
}
report "spares: $made clusters spread at a pitch of $spare_spread_pitch um"

# Legalize, then fix the spares where they stand and keep every repair off
# them and their tie nets. The other cells are placed again in the next
# stage.
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Count what was made
set gates 0
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    if {$master ne $tie_master} {
        incr gates
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report [format "spares: %d gates and %d tie cells, %.1f um2" $gates [expr {[llength $spares] - $gates}] $area]

global_connect
check_supply_pins
save_stage 8_spares
