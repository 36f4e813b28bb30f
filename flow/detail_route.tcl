# Detailed route on the global routes
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
if {![grt::have_routes]} { error "[file tail $::env(DMM_INPUT)] has no global routes" }

set reports $pnr/reports
file mkdir $reports
# The layers come from set_routing_layers in the parasitics model: M2 to M7, clocks from M4.
detailed_route -droute_end_iter $route(end_iteration) -output_drc $reports/10_drt.drc.rpt \
    -output_maze $reports/10_drt.maze.log -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/10_drt.antenna.txt
set violations [detailed_route_num_drvs]
puts "router violations $violations"
write_db $::env(DMM_OUTPUT)

if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
