# Hand-off session set-up

source $env(REPO_ROOT)/flow/settings.tcl
source $env(REPO_ROOT)/flow/handoff_procs.tcl
set source_dir $env(HANDOFF_SOURCE)

# Read the routed database with the kit's cells and macros at the corners
# named, exactly one for a timing view
proc load_block {{corners {}}} {
    global source_dir
    set layout $source_dir/$::env(HANDOFF_STAGE).odb
    require_file $layout
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_db $layout
    report "read [file tail $layout] at [expr {[llength $corners] ? [join $corners {, }] : {no corner}}]"
}
