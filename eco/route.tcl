# Detailed route of the ECO's saved database
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
load_stage $::env(DMM_INPUT)
if {![grt::have_routes]} { error "[file tail $::env(DMM_INPUT)] has no global routes" }

detailed_route -droute_end_iter $route(end_iteration) -output_drc $::env(DMM_DRC) -verbose 1
puts "router violations [detailed_route_num_drvs]"
if {![design_is_routed -verbose]} { error "the design has unrouted nets" }
write_db $::env(DMM_OUTPUT)
