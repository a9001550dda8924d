# Macro placement

source $env(REPO_ROOT)/flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]

# Find each macro role by its instance name. The indexes follow the role in
# any spelling that flattening gives: desc_sram[1], data_sram_2__1_ or
# data_sram[2].way[1].
proc find_role {role master keys} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![regexp -- "(?:^|\[./\])${role}(\[\\\\\[_\].*)\$" $name -> rest]} continue
        set indexes [regexp -all -inline {[\[_]([0-9]+)(?=[]_\\])} $rest]
        set key [join [lmap {match index} $indexes {set index}] ,]
        if {[[$inst getMaster] getName] ne $master} {
            stage_error "$name is a [[$inst getMaster] getName], expected $master"
        }
        if {[dict exists $found $key]} {
            stage_error "$role\[$key\] matches both [[dict get $found $key] getName] and $name"
        }
        dict set found $key $inst
    }
    if {[lsort [dict keys $found]] ne [lsort $keys]} {
        stage_error "found $role at indexes {[lsort [dict keys $found]]}, expected {[lsort $keys]}"
    }
    report "$role: [dict size $found] instances of $master"
    return $found
}

set desc [find_role desc_sram fakeram_256x128 {0 1}]
set oper [find_role oper_sram fakeram_256x128 {0 1}]
set tag [find_role tag_sram fakeram_256x128 {0 1 2 3}]
set data [find_role data_sram fakeram_256x64 {0,0 0,1 1,0 1,1 2,0 2,1 3,0 3,1}]
set counters [find_role ctr_rf fakeregfile_128x64 {0 1}]

# Place a pair whose pins face a shared channel: the west macro is
# mirrored (MY) so its M4 pins turn east, the east one stays R0. Rows that
# grow eastwards round each edge up to a site boundary, rows that grow
# westwards round down, so no gap ends up under its size.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc on_site {x direction} {
    global block dbu site_width
    set left [[$block getCoreArea] xMin]
    set sites [expr {($x * $dbu - $left) / $site_width}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {double($left + int($sites) * $site_width) / $dbu}]
}
proc place_pair {west east x y} {
    global dbu macro_channel
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set x [on_site $x up]
    set east_x [on_site [expr {$x + $width + $macro_channel}] up]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    return [expr {$east_x + $width}]
}
proc place_pair_west_of {west east x y} {
    global dbu macro_channel
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set east_x [on_site [expr {$x - $width}] down]
    set west_x [on_site [expr {$east_x - $macro_channel - $width}] down]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    return $west_x
}

# Put the rows on the M4 track pitch, so the macros' M4 pins land on
# tracks, with the north row's top and the south row's bottom at the core
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set tall_height [[[dict get $desc 0] getMaster] getHeight]
set north_y [expr {double(([$core yMax] - $tall_height) / $pitch * $pitch) / $dbu}]
set south_y [expr {double(([$core yMin] + $pitch - 1) / $pitch * $pitch) / $dbu}]

# North row, west: descriptor b faces operand b, from x = 20 um
set x 20.0
foreach bank {0 1} {
    set x [place_pair [dict get $desc $bank] [dict get $oper $bank] $x $north_y]
    set x [expr {$x + $macro_halo}]
}

# North row, east: tag pairs from x = 165 um, leaving the gap between the
# rows to the fill engine under the north pins
set x 165.0
foreach {west east} {0 1 2 3} {
    set x [place_pair [dict get $tag $west] [dict get $tag $east] $x $north_y]
    set x [expr {$x + $macro_halo}]
}

# South row, east: one pair per bank, way 0 facing way 1, bank 3 flush
# with the core's east edge
set x $core_right
foreach bank {3 2 1 0} {
    set x [place_pair_west_of [dict get $data $bank,0] [dict get $data $bank,1] $x $south_y]
    set x [expr {$x - $macro_halo}]
}

# South-west: the counter register files, facing each other
place_pair [dict get $counters 0] [dict get $counters 1] 20.0 $south_y

# Check every macro: fixed, R0 or MY, inside the core, on the
# manufacturing grid, and clear of the other macros' halos
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stage_error "$name is not placed and fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        stage_error "$name has orientation [$inst getOrient], allowed are $macro_orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_error "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        stage_error "$name is off the manufacturing grid"
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set b [$second getBBox]
        if {[$a xMin] - $halo < [$b xMax] && [$b xMin] < [$a xMax] + $halo &&
            [$a yMin] - $halo < [$b yMax] && [$b yMin] < [$a yMax] + $halo} {
            stage_error "[$second getName] lies within the halo of [$first getName]"
        }
    }
}

# Keep standard cells out of each halo and out of the pin channels. The
# channel blockages are soft, so that repair may still put buffers for the
# macro pins there.
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}
set channel [expr {round($macro_channel * $dbu)}]
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [$box yMin] \
        [expr {[$box xMax] + $channel - $halo}] [$box yMax]]
    $blockage setSoft
}

foreach inst $macros {
    set box [$inst getBBox]
    report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
save_stage 2_macros
