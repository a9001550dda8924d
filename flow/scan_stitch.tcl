# Scan chain stitching

source $env(REPO_ROOT)/flow/common.tcl
load_stage 7_global

set block [ord::get_db_block]

# Find the clock port behind a clock net, through buffers, inverters,
# clock gates and the clock muxes. Each net is traced once.
proc clock_ports {net} {
    global clock_port_cache
    if {[info exists clock_port_cache($net)]} {
        return $clock_port_cache($net)
    }
    set clock_port_cache($net) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend ports {*}[clock_ports [$input getNet]]
        }
    }
    set clock_port_cache($net) [lsort -unique $ports]
    return $clock_port_cache($net)
}

# Collect the scan flops with their place and clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set ports [clock_ports $clock]
    set domain {}
    foreach port {core_clk ring_clk} {
        if {$port in $ports} {
            lappend domain $port
        }
    }
    if {[llength $domain] != 1} {
        stage_error "[$inst getName] is clocked from {$ports}, not from exactly one of core_clk and ring_clk"
    }
    lassign [$inst getLocation] x y
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lappend flops [list $inst $x $y $domain $falling]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    stage_error "only $flop_count scan flops for $scan_chains chains"
}
report "$flop_count scan flops"

# Pair each chain with a scan_in and scan_out pin, west to east
proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_error "the design has no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pins {}
for {set i 0} {$i < $scan_chains} {incr i} {
    lappend pins [list $i [pin_x "scan_out\[$i\]"]]
}
set pins [lsort -integer -index 1 $pins]

# Share the flops out to the chains in strips of equal count, west to east.
# Each strip is cut into an even number of columns about
# scan_column_width wide, and its chain snakes up and down them, so it
# starts and ends near the south edge where its pins are.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set width [expr {double([lindex $strip end 1] - [lindex $strip 0 1]) / [$block getDbUnitsPerMicron]}]
    set columns [expr {max(2, 2 * round($width / (2 * $scan_column_width)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $strip [expr {$column * [llength $strip] / $columns}] \
            [expr {($column + 1) * [llength $strip] / $columns - 1}]]
        if {$column % 2} {
            lappend ordered {*}[lsort -integer -decreasing -index 2 $members]
        } else {
            lappend ordered {*}[lsort -integer -index 2 $members]
        }
    }

    # Keep each clock domain together, ring flops first, and within a
    # domain the falling-edge flops ahead of the rising ones
    set sequence {}
    foreach domain {ring_clk core_clk} {
        foreach falling {1 0} {
            foreach flop $ordered {
                if {[lindex $flop 3] eq $domain && [lindex $flop 4] == $falling} {
                    lappend sequence $flop
                }
            }
        }
    }
    lappend chains $sequence
}

# Put a net on a port, creating the net where the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain: scan_in to the first scan input, each output to the
# next scan input, the last output to scan_out. Where the chain passes from
# one clock tree to the other, a lockup latch clocked by the tree it leaves
# holds the data for half a cycle.
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} {
    stage_error "the kit has no cell $scan_lockup_cell"
}
set chain_report [open $flow_dir/scan_chains.rpt w]
set lockups 0
foreach chain_flops $chains pin $pins {
    set index [lindex $pin 0]
    set previous_net [port_net "scan_in\[$index\]"]
    set previous_domain {}
    set previous_clock NULL
    set previous_inst NULL
    foreach flop $chain_flops {
        lassign $flop inst x y domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$lockups]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [odb::dbNet_create $block scan_lockup_${index}_${lockups}_q]
            [$latch findITerm Q] connect $previous_net
            puts $chain_report "chain $index: lockup latch [$latch getName] from $previous_domain to $domain"
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_inst $inst
    }

    # A chain never ends on a synchronizer's first stage; its flops are not
    # scan flops, so only the check is left here.
    if {[string first / [$previous_inst getName]] >= 0} {
        stage_error "chain $index ends on [$previous_inst getName], inside a kept module"
    }

    # Move scan_out off its constant driver onto the chain's last output
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1
                && [string match TIE* [[$driver getMaster] getName]]} {
                $iterm disconnect
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$old_net getITerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    puts $chain_report [format "chain %2d: %5d flops, scan_in\[%d\] to scan_out\[%d\], last %s" \
        $index [llength $chain_flops] $index $index [$previous_inst getName]]
}
close $chain_report
report "stitched $scan_chains chains with $lockups lockup latches (see $flow_dir/scan_chains.rpt)"

# Refuse a scan flop left off the chains
set open 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open} {
    stage_error "$open scan flops have an open scan input"
}

global_connect
check_supply_pins
save_stage 8_scan
