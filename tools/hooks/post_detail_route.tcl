# Routed timing repair

# Repair setup, hold and slew on extracted wires, route the changed nets
# again and undo any round that loses. OpenROAD has no command for this.
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -setup_margin 5 \
    -hold_margin 5 \
    -route_args [list -output_drc $::flow_dir/route_drc.rpt]
