# Hold slack of every endpoint at FF, or setup slack at SS, on one wire model

# Time one corner alone, as sign-off does, so that its figures compare
set kind [expr {[info exists env(HOLD_KIND)] ? $env(HOLD_KIND) : "min"}]
set kit_corners [dict get {min fast max slow} $kind]
source $env(REPO_ROOT)/flow/common.tcl
read_db $env(HOLD_DB)

set mode $env(HOLD_MODE)
set wires $env(HOLD_WIRES)
set sdc [dict get [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT)] $mode]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$wires eq "extracted"} {
    # One corner has no name to read the parasitics for, so this reads them
    # as time_routed_mode does, before and after the constraints
    set_via_resistances
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $flow_dir/hold_endpoints_$mode.spef
    write_spef $spef
    read_spef $spef
    read_tree_constraints $sdc
    read_spef $spef
} else {
    read_tree_constraints $sdc
    if {$wires eq "global_route"} {
        foreach {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    } elseif {$wires eq "placement"} {
        estimate_parasitics -placement
    } else {
        stage_error "unknown wire model $wires"
    }
}

# Write one line for each endpoint
set path $env(HOLD_OUT)
report_checks -path_delay $kind -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2 > $path
report [format "%s mode, %s wires: %s worst slack %.2f ps, endpoints in %s" $mode $wires $kind [sta::worst_slack -$kind] $path]
