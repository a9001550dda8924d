# Routed timing repair

# Repair setup, hold and slew on extracted wires, route the changed nets
# again and undo any round that loses. OpenROAD has no command for this.
# Hold is repaired to the settings' margin for routed wires, with the kit's
# hold cells free, as the flow's own hold repairs have them.
# The slew repair takes in the scan enable's tree, which both modes hold
# constant.
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -case_ports] \
    -setup_margin 5 \
    -hold_margin $::hold_margin_routed \
    -route_args [list -output_drc $::flow_dir/route_drc.rpt]
set_dont_use $::env(HOLD_CELLS)
