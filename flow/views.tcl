# Hand-off views of the routed macro, one session for the abstract and one for each timing model
set view $::env(DMM_VIEW)
set corner_names {SS slow TT typical FF fast}
if {$view eq "abstract"} {
    set ::corners {slow SS}
} else {
    set ::corners [list [dict get $corner_names $view] $view]
}
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
set views $::env(DMM_VIEWS)
file mkdir $views
set ::clock_tree_built 1

# With several corners loaded, the fast model took the slow clock-to-output, so each model comes
# from a session with its own corner alone. The models read the functional constraints without
# set_driving_cell, which would otherwise add the port driver's delay to every arc.
if {$view eq "abstract"} {
    extract_routed_parasitics $views/dmm_top.spef
    read_constraints $root/constraints/dmm_func.sdc
    write_sdc -no_timestamp $views/dmm_top.sdc
    set source [open $views/dmm_top.sdc]
    set model [open $views/dmm_top_model.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} { puts $model $line }
    }
    close $source
    close $model
    write_verilog $views/dmm_top.v
    write_abstract_lef -bloat_occupied_layers $views/dmm_top.lef
} else {
    foreach corner [dict keys $::corners] { read_spef -corner $corner $views/dmm_top.spef }
    read_sdc $views/dmm_top_model.sdc
    report_slack_summary $view
    set name dmm_top_[string tolower $view]
    write_timing_model -library_name $name -cell_name dmm_top $views/$name.lib
}
