# Setup and hold repair on the built tree
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
set_clock_wire_model
set_dont_use $backend_dont_use
estimate_parasitics -placement

# The port budgets now count from the mean latency of the tree, so the constraints are read again
# with the tree marked as built.
set ::clock_tree_built 1
read_constraints $root/constraints/dmm_flow.sdc
check_constraints
report_slack_summary tree

# slew and capacitance on the new tree and its loads
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)

# registers to RVT where their slack allows, ahead of setup repair, which takes care of the few
# paths between two swapped registers that lose their margin
source [file join [file dirname [info script]] flop_vt.tcl]
swap_registers_to_rvt $repair(flop_vt_slack)
report_slack_summary flop_vt

repair_timing -setup -setup_margin $repair(setup_margin) -repair_tns 100 -verbose
report_slack_summary setup

# hold: one delay cell sized from each path, then the resizer for what is left
source [file join [file dirname [info script]] hold_cells.tcl]
report_slack_summary delay_cells
unset_dont_use $repair(hold_cells)
report_buffers
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffer_percent) -verbose
set_dont_use $backend_dont_use
report_slack_summary hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree
report_slack_summary repaired
write_stage_reports 8_repair
write_db $::env(DMM_OUTPUT)
