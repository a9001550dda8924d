# Scan flop swap

source $env(REPO_ROOT)/flow/common.tcl
load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizer instances, which synthesis kept as modules of their
# own; their flops stay off the chains.
set sync_prefixes {}
foreach sync_module $sync_modules {
    set pattern [string map [list MODULE $sync_module] {^\s*MODULE(?:\$\w+|__\w+)?\s+\\?(\S+)\s*\(}]
    set found 0
    set handle [open $env(SYNTH_NETLIST)]
    while {[gets $handle line] >= 0} {
        if {[regexp -- $pattern $line -> name]} {
            lappend sync_prefixes [string map {\\ {}} $name]/
            incr found
        }
    }
    close $handle
    if {!$found} {
        stage_error "the netlist holds no instance of $sync_module"
    }
}
report "[llength $sync_prefixes] synchronizers stay unscanned"

proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Return a master of the kit by name, or stop
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        stage_error "the kit has no cell $name"
    }
    return $master
}

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    stage_error "the design has no port scan_en with a net"
}
set scan_enable [$scan_port getNet]

# Replace each plain flop by its scan twin: the same name, data, clock and
# output, with its scan enable on scan_en. ASAP7's scan flops have only QN,
# as the plain DFFHQN flops that synthesis maps to.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        if {[string match DFF* $master] && ![in_synchronizer $name]} {
            lappend skipped "$name ($master)"
        }
        continue
    }
    if {[in_synchronizer $name]} continue
    set twin [find_master SDF${edge}x${size}_ASAP7_75t_${vt}]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $skipped]} {
    foreach entry [lrange $skipped 0 19] {
        puts "ERROR: $entry has no scan twin"
    }
    stage_error "[llength $skipped] flops outside the synchronizers cannot be scanned"
}
report "swapped $swapped flops for scan flops"

# Put the test enable of every clock gate on scan_en; the gates that
# synthesis inferred come with it tied low.
set tied 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            }
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr tied
}
report "tied the test enable of $tied inferred clock gates to scan_en"

# Remove tie cells that now drive nothing
set removed 0
foreach inst [lsort -unique $ties] {
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used && [string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
report "removed $removed unused tie cells"

global_connect
check_supply_pins
save_stage 6_scan_swap
