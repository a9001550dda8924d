# Netlist for the equivalence check

# The last database that CI builds: the chains reordered on the tree and
# hold repaired, so the proof covers the reorder's rewiring too

source $env(REPO_ROOT)/flow/common.tcl
load_stage 10_scan_order

# Take the scan outputs off, since the RTL drives them with constants, and
# leave the cells without logic out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set out_dir [file join $flow_dir equivalence input]
file mkdir $out_dir
write_verilog -remove_cells [list $tap_cell] $out_dir/$env(DESIGN_TOP).v
