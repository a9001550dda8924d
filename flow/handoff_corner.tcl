# Parasitics and timing view at one corner

source $env(REPO_ROOT)/flow/handoff_session.tcl

set corner $env(HANDOFF_CORNER)
load_block $corner

# Extract with the flow's rules. The kit has one rule set, so every corner
# gets the same parasitics, written under its own name.
set spef $env(HANDOFF_SPEF)
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report "wrote [file tail $spef]"

# Write the model from the constraints without driving cells and derates.
# A driving cell on the clock port would be counted into every arc, and the
# derates would reach the port checks but not the clock-to-output arcs.
read_strict_sdc $env(HANDOFF_MODEL_SDC)
set lib $env(HANDOFF_LIB)
file mkdir [file dirname $lib]
write_timing_model -library_name $env(DESIGN_TOP)_$corner -cell_name $env(DESIGN_TOP) $lib
report "wrote [file tail $lib]"
