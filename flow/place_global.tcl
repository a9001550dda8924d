# First global placement, for scan stitching

source $env(REPO_ROOT)/flow/common.tcl
load_stage 6_scan_swap

# Spread the cells by wire length alone; the chains are then stitched by
# where their flops landed.
global_placement -density $place_density

save_stage 7_global
