# Pin placement

source $env(REPO_ROOT)/flow/common.tcl
load_stage 2_macros

# Place the pins that pins.py laid out by interface and edge
source $flow_dir/pin_placement.tcl

# Refuse a signal port left without a pin shape
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    stage_error "ports without a pin: [join [lrange $unplaced 0 19] {, }]"
}

save_stage 3_pins
