# Lynden-TAE synthesis

# Settings come from tools.mk through the environment
set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $env(THREADS)

# Read the slow corner: every cell Vt first, macros last
foreach lib $env(LIBS_SS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}

# Keep the scan flops and the high-drive flop out: scan is inserted on the
# placed design, and DFFHQx4 has no scan twin.
set_dont_use $env(SYNTH_DONT_USE)

# Read the sources, with the include folders of the file list
set sources {}
foreach word $env(RTL_SOURCES) {
    if {[info exists include_next]} {
        read_rtl -include $word
        unset include_next
    } elseif {$word eq "-I"} {
        set include_next 1
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    error "no RTL source given"
}
read_rtl -top $top {*}$sources

# Keep registers as written, so the layout and the RTL pair one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each synchronizer as a module: the scan script leaves its flops off
# the chains, and no optimisation reaches across its stages.
set_keep_hierarchy tae_sync
set_keep_hierarchy tae_reset_sync

# Infer clock gates on the kit's gate; scan insertion ties their test
# enables to scan_en later.
set_clock_gating -cells $env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
