# ECO on the routed database: the last timing misses and router violations
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
set_dont_use $backend_dont_use
set block [ord::get_db_block]
set reports $pnr/reports
file mkdir $reports

set ::clock_tree_built 1
extract_routed_parasitics $reports/10_drt.spef
read_constraints $root/constraints/dmm_flow.sdc
report_clock_tree
report_slack_summary routed

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [tcl::mathfunc::min {*}[lmap corner [dict keys $::corners] {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min] }]]
# The router's last count stands in its report beside the database.
set violations 0
if {[file exists $reports/10_drt.drc.rpt]} {
    set report [open $reports/10_drt.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts [format "eco input: setup %.1f ps, hold %.1f ps, %d router violations" $setup $hold $violations]

if {$setup < 0 || $hold < 0} {
    # Only new and resized cells may move, so every other cell is locked around the legalizer.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin $repair(setup_margin) -verbose
    unset_dont_use $repair(hold_cells)
    repair_timing -hold -hold_margin $repair(hold_margin) -verbose
    set_dont_use $backend_dont_use
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # The wires of every net on a new, moved or resized cell go, so that the router draws them again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    global_connect
    set violations -1
}

if {$violations != 0} {
    detailed_route -droute_end_iter $route(end_iteration) -output_drc $reports/11_eco.drc.rpt -verbose 1
    puts "router violations [detailed_route_num_drvs]"
    if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
    extract_routed_parasitics $reports/11_eco.spef
}

report_clock_tree
report_slack_summary eco
write_stage_reports 11_eco

# extract_parasitics drops the router's patches from the database in memory, so a database that
# needed no change is passed on as it was read. After an edit the patches of untouched nets are lost
# and routing is judged again by sign-off.
if {$violations == 0} {
    file copy -force $::env(DMM_INPUT) $::env(DMM_OUTPUT)
} else {
    write_db $::env(DMM_OUTPUT)
}
