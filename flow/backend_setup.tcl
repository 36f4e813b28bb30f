# Libraries at the corners named in ::corners, for the stages after placement
#
# setup.tcl reads every library for the slow corner alone. We name the corners first and read each of
# its files once a corner, with _SS_ in the file name changed to that corner's. The SRAM models have a
# typical view only, so they serve every corner.
if {![info exists ::corners]} { set ::corners {slow SS fast FF} }
define_corners {*}[dict keys $::corners]

rename read_liberty read_liberty_all
proc read_liberty {file} {
    dict for {corner tag} $::corners {
        read_liberty_all -corner $corner [string map [list _SS_ _${tag}_] $file]
    }
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_all read_liberty

# Clock wire estimate for the tree and the later stages: M5, which carries the long runs, at 19.3
# ohm/um where the platform's default for clock wires is 51. Fitted to the extracted clock nets of
# the run-009 layout (scripts/clock_rc.py), no single pair did better: with it clk's tree buffers
# came out 21 ps early once extracted, with the mean over all clock wire (47.3 ohm/um) 42 ps
# early, while axi_clk's came out 4 to 13 ps late for every pair tried (scripts/clock_arrivals.tcl).
proc set_clock_wire_model {} {
    set_wire_rc -clock -layer M5
}

# clock tree
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx12_ASAP7_75t_SL}
# Left to itself the tree builder chose ten registers a leaf and a BUFx12 for them (1,037 leaves in
# run 013). A BUFx8 LVT drives 30 registers within 40 um at 35 to 50 ps of slew at SS (run 015).
set cts(leaf_buffer) BUFx8_ASAP7_75t_L
set cts(cluster_size) 30
set cts(cluster_diameter) 40
set cts(balance_buffer) BUFx2_ASAP7_75t_L
# Sizes for the leaves of the trees under 200 registers, the delay buffers ahead of a chain's last
# and the SRAM lines, each the smallest that keeps a slew limit at its loads at SS. At 30 ps the
# small trees kept their latency in run 015's trial.
set cts(leaf_slew) 30.0
set cts(delay_slew) 25.0
set cts(leaf_sizes) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(delay_sizes) {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(sram_line_sizes) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts(sram_buffer) BUFx12_ASAP7_75t_SL
set cts(sram_lead) 30.0
set cts(sram_tolerance) 8.0
set cts(late_margin) 12.0
set cts(leaf_step) 18.0
set cts(root_step) 19.0
set cts(balance_tolerance) 10.0
set cts(root_tolerance) 20.0
# clk's trunk arrived 20.4 ps earlier against axi_clk's once extracted than at this stage (run 009)
set cts(root_offset) 20.0

# repair after the tree, margins in ps and percent
set repair(slew_margin) 10
set repair(cap_margin) 10
set repair(setup_margin) 10
# setup slack that a register needs at each pin to go from LVT to RVT (27 ps of clock to output
# and 8 ps of setup at SS, with room for the derate and for heavier loads)
set repair(flop_vt_slack) 50
# Against extracted hold at FF (run 009), the placement estimate was within 6.4 ps for 99% of the
# endpoints and 10.4 ps for 99.9%, and global route's within 19.5 ps for 99.9%, where the SRAM
# inputs make the tail. 10 ps covers placement's 99th percentile, and the ECO repairs the rest on
# extracted parasitics.
set repair(hold_margin) 10
set repair(hold_buffer_percent) 20
# Delay cells for hold, shortest first. The resizer's hold pass keeps only the buffers of the least
# leaky threshold voltage that it may use, so a delay cell must be RVT to be picked. Offered alone,
# HB1 beats BUFx2 on delay per area, and the longer cells are sized per path by hold_cells.tcl.
set repair(delay_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set repair(hold_cells) {HB1xp67_ASAP7_75t_R}
# Slew over which a delay cell gets a buffer to drive its loads: the libraries' 320 ps limit less 25%,
# since run 016's worst delay cell, on an SRAM data pin, read 21% more slew routed (342.5 ps) than
# on the placement estimate (283.3 ps).
set repair(delay_slew) 240
set repair(delay_driver) BUFx2_ASAP7_75t_R

# routing
set route(layer_adjustment) 0.25
set route(congestion_iterations) 50
set route(end_iteration) 64

# fill
set finish(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set finish(physical_cells) {FILLER* TAPCELL*}

# Weak and unscannable cells stay out of every repair. The hold passes lift the mark from their delay
# cells alone.
set backend_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Latency of every register clock pin, without the SRAMs, as min, mean and max in ps for each clock
# at each corner
proc clock_latencies {} {
    set found {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name pins means
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            dict set found $name $corner [list [lindex $values 0] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] [llength $values]]
        }
    }
    return $found
}

proc report_clock_tree {} {
    dict for {clock corners} [clock_latencies] {
        dict for {corner figures} $corners {
            lassign $figures least mean most count
            puts [format "clock %-8s %-5s %6d sinks  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
                $clock $corner $count $least $mean $most [expr {$most - $least}]]
        }
    }
}

proc report_slack_summary {label} {
    foreach corner [dict keys $::corners] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
        puts [format "slack %-12s %-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label $corner $setup $tns $hold]
    }
}

# Figures and worst paths of a stage under build/pnr/reports
proc write_stage_reports {stage} {
    set reports $::pnr/reports
    file mkdir $reports
    set prefix $reports/$stage
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $prefix.setup.txt
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $prefix.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end > $prefix.hold.txt
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    report_design_area > $prefix.area.txt
}

# Parasitics extracted from the routed wires, written to a SPEF and read back for every corner. The
# cuts get the kit's resistances (the platform's setRC.tcl, in kohm), as in sign-off's extraction.
proc extract_routed_parasitics {spef} {
    set rc [open $::platform/setRC.tcl]
    foreach {line via kohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} [read $rc]] {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
    }
    close $rc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $::corners] { read_spef -corner $corner $spef }
}

# Unused spare flops have their clock pins tied, so check_setup reports them as unclocked. Those pins
# are passed by the spare rule's names (flow/spares.tcl), and anything else it reports still stops
# the stage.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
    set log [utl::teeStringEnd]
    set left {}
    set spares 0
    foreach line [split $log \n] {
        if {[regexp {^\s+spare_[0-9]+_flop_[0-9]+/CLK$} $line]} {
            incr spares
            continue
        }
        if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} continue
        if {[string trim $line] ne ""} { lappend left $line }
    }
    if {[llength $left]} { error "check_setup:\n[join $left \n]" }
    puts "check_setup: clean, $spares unused spare flops with tied clocks"
}
