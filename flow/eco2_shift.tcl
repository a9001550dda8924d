# Opcode 11: shift mode on the routed wires

set kit_corners {slow fast}
source $env(REPO_ROOT)/flow/common.tcl
load_stage eco2_route
source $env(ECO2_EDITS)
source $env(REPO_ROOT)/flow/eco2_common.tcl
set_wire_parasitics

# Time the routed wires under the shift constraints alone
time_routed_mode $env(SDC_SHIFT) eco2_shift
check_patch_paths shift

save_stage eco2_shift
