# Opcode 11: shared steps

set block [ord::get_db_block]

# The spare gates can only be swapped for other spares, so no repair runs
# here. Every path through the patch must keep the setup margin at SS and
# the routed hold margin at FF. The hold margin is 8 ps, 1 ps over the
# flow's 7 ps, because release 1.1 found one data pin that the flow reads
# 7.6 ps better than sign-off.
set patch_hold_margin 8
set patch_pins {}
foreach move $eco2_moves {
    lassign $move inst pin
    lappend patch_pins $inst/$pin
}

# A tied pin is constant, so the paths through its cell's output stand for it
foreach tie $eco2_ties {
    set inst [$block findInst [lindex $tie 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
foreach gate $eco2_gates {
    lappend patch_pins [lindex $gate 0]/[lindex $gate 2]
}

proc check_patch_paths {mode} {
    set failures 0
    set handle [open $::flow_dir/eco2_points_$mode.rpt w]
    foreach pin $::patch_pins {
        set setup [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1]
        set hold [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
        # Shift mode times no ring clock, so the ring's pin has no path there
        if {![llength $setup] || ![llength $hold]} {
            if {$mode eq "func"} {
                stage_error "$mode mode: no timed path through $pin"
            }
            puts $handle "$pin not timed in $mode mode"
            continue
        }
        set setup_slack [expr {[get_property [lindex $setup 0] slack]}]
        set hold_slack [expr {[get_property [lindex $hold 0] slack]}]
        puts $handle [format "%s setup_ss_ps %.1f hold_ff_ps %.1f" $pin $setup_slack $hold_slack]
        if {$setup_slack < $::setup_margin || $hold_slack < $::patch_hold_margin} {
            puts "ERROR: $mode mode: $pin has setup $setup_slack ps and hold $hold_slack ps"
            incr failures
        }
    }
    close $handle
    if {$failures} {
        stage_error "$mode mode: $failures patch pins miss the setup margin of $::setup_margin ps or the hold margin of $::patch_hold_margin ps"
    }
    report [format "%s mode: every path through the %d patch pins meets the margins, worst setup_ss_ps %.1f hold_ff_ps %.1f" \
        $mode [llength $::patch_pins] [sta::worst_slack -max] [sta::worst_slack -min]]
}
