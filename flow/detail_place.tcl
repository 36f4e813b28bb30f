# Electrical repair and legal placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(DMM_INPUT)
read_constraints $root/constraints/dmm_flow.sdc

# Synthesis leaves one tie cell for each constant, so each load gets its own before repair.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
# Every data port gets a buffer of its own beside its pin, so that the block's port load and drive do
# not depend on the logic behind them. The clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
source [file join [file dirname [info script]] check_macros.tcl]
check_constraints
write_db $::env(DMM_OUTPUT)
