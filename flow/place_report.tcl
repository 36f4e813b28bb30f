# Slow-corner timing, area and a layout view after detailed placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(DMM_INPUT)
read_constraints $root/constraints/dmm_flow.sdc
estimate_parasitics -placement

set reports $::env(DMM_REPORTS)
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/slack.txt
report_tns -digits 1 >> $reports/slack.txt
report_worst_slack -min -digits 1 >> $reports/slack.txt
report_design_area >> $reports/slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/worst_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/worst_paths_full.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# cell counts by Vt
set total 0
array set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        incr flavours($vt)
        incr total
    }
}
set summary [open $reports/cells.txt w]
foreach vt {L R SL} { puts $summary [format "%-3s %6d %5.1f%%" $vt $flavours($vt) [expr {100.0 * $flavours($vt) / $total}]] }
close $summary

write_def $::env(DMM_DEF)
