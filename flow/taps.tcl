# Taps and well ties

source $env(REPO_ROOT)/flow/common.tcl
load_stage 3_pins

# Cut the rows around each macro at its halo, and tie the wells in every
# row piece; the tap also closes each row end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Refuse a floorplan without taps; tapcell itself drops the row pieces
# too short to hold one
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr taps
    }
}
if {$taps == 0} {
    stage_error "no tap cell was placed"
}
report "placed $taps tap cells"

save_stage 4_taps
