# Timing- and routability-driven global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(DMM_INPUT)
read_constraints $root/constraints/dmm_flow.sdc

source [file join [file dirname [info script]] check_macros.tcl]

# scan_en reaches every flop. Rebuffering it inside the timing-driven placer did not end in ten
# minutes, so the placer sees functional timing and the net waits for repair_design after the stitch.
set_case_analysis 0 [get_ports scan_en]
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
report_tns
unset_dont_touch [get_nets scan_en]
unset_case_analysis [get_ports scan_en]
write_db $::env(DMM_OUTPUT)
