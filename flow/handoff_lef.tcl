# Abstract of the routed block

source $env(REPO_ROOT)/flow/handoff_session.tcl

load_block

# Block every layer the block uses over its whole outline, so the top
# routes no wire across it
set lef $env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef
report "wrote [file tail $lef]"
