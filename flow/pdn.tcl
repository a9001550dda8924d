# Power grid

source $env(REPO_ROOT)/flow/common.tcl
load_stage 4_taps

# Tie every cell and macro supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: M1 and M2 rails on the rows, M5 and M6 straps over the logic,
# M7 straps that join M6 to the mesh, and an M8 and M9 mesh over the whole
# block whose M9 straps are the block's supply pins. The M7 straps replace
# a stack of vias from M5 to M8, whose M6 landing pads were wider than the
# kit's rules allow on M6.
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.648 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut spacing above M6 than the default via
# arrays give, so the upper connections set their cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: the memories bring their supplies on M4 stripes, so M5 straps
# cross them and join the core grid's M6 straps above
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $memory_cells} {
        lappend memory_cells $master
    }
}
define_pdn_grid -name memories -macro -cells $memory_cells -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.648 -pitch 5.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Refuse an instance left off the grid
check_supplies

save_stage 5_pdn
