# Router violations left by the ECO stage, routed again in a session of their own
#
# The ECO's buffers stand in groups on the loads that they split, and where such a group met a
# pin-access stop (DRT-1231) the router's retry drew the whole design again and then stayed at the
# same shorts round those buffers for every later iteration (21 in release 1.2's base). A new
# session from the saved database, with the ECO's buffers four sites apart and the nets of every
# violation drawn afresh, routed them clean.
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
set block [ord::get_db_block]
set reports $pnr/reports

# The ECO stage routes only when it changed the design, and the router writes this report. Without
# it, the count stands in detailed routing's report, which the ECO stage read and found clean.
set path $reports/11_eco.drc.rpt
if {![file exists $path]} {
    set path $reports/10_drt.drc.rpt
    puts "eco clean: the ECO stage did not route, so detailed routing's report stands"
}
set report [open $path]
set text [read $report]
close $report
set nets [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $text] { string map {\\ {}} $name }]]
puts "eco clean: [regexp -all -line {^\s*violation type:} $text] violations on [llength $nets] nets"
if {![llength $nets]} {
    file copy -force $::env(DMM_INPUT) $::env(DMM_OUTPUT)
    exit
}

# the ECO's buffers apart, every other cell where it is
set buffers {}
foreach inst [$block getInsts] {
    if {[string match eco_split* [$inst getName]]} {
        lappend buffers $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $buffers]} {
    set_placement_padding -instances [get_cells [lmap inst $buffers { $inst getName }]] -left 4 -right 4
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

global_route -start_incremental
set ripped {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco clean: no net $name" }
    lappend ripped $net
}
foreach inst $buffers {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend ripped $net }
    }
}
set ripped [lsort -unique $ripped]
foreach net $ripped {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco clean: [llength $ripped] nets drawn again: [lmap net $ripped { $net getName }]"
global_route -end_incremental
global_connect

detailed_route -droute_end_iter $route(end_iteration) -output_drc $reports/11_clean.drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} { error "eco clean: $violations router violations left" }
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
write_db $::env(DMM_OUTPUT)
