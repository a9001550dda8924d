# Resolved mode constraints

source $env(REPO_ROOT)/flow/handoff_session.tcl

set corners {ss tt ff}
load_block $corners

# Read the routed parasitics at every corner, so the port budgets count
# from the register nearest the mean clock arrival at all three
set spef $source_dir/$env(HANDOFF_STAGE).spef
require_file $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_strict_sdc $env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

set resolved $env(HANDOFF_RESOLVED_SDC)
file mkdir [file dirname $resolved]
write_sdc -no_timestamp -digits 4 $resolved

# Take the library out of the driving cells. With three corners loaded the
# writer names the slow corner's library, which a session at TT or FF lacks.
set handle [open $resolved]
set text [read $handle]
close $handle
set count [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
set handle [open $resolved w]
puts -nonewline $handle $text
close $handle
report "wrote [file tail $resolved], $count driving cells without their library"
