# Constraints read back in a fresh session

source $env(REPO_ROOT)/flow/handoff_procs.tcl

load_netlist ss $env(HANDOFF_NETLIST)
set sdc $env(HANDOFF_READBACK)
read_strict_sdc $sdc

with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
set findings [string trim $findings]
puts $findings
report "[file tail $sdc]: [llength [all_clocks]] clocks, [expr {$findings eq {} ? {check_setup clean} : "[llength [split $findings \n]] lines from check_setup (see log)"}]"
