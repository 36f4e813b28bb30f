# Slack of the register paths between clk and axi_clk, and how far apart the SM may bring the two pins
set corner_names {SS slow TT typical FF fast}
set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize $env(DMM_WORK)]

# bare session of one corner: the constraints less set_driving_cell, for the early and late arrival
# at each load of the clock pins without a port driver
if {[info exists env(DMM_SKEW_MODE)] && $env(DMM_SKEW_MODE) eq "bare"} {
    set corner $env(DMM_CORNER)
    set ::corners [list [dict get $corner_names $corner] $corner]
    source $root/flow/backend_setup.tcl
    load_stage $env(DMM_DATABASE)
    read_spef -corner [dict get $corner_names $corner] $env(DMM_SPEF)
    set ::clock_tree_built 1
    source $root/scripts/bare_constraints.tcl
    read_bare_constraints $root $work/bare_sdc_$corner
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set out [open $work/bare_$corner.txt w]
    foreach clock {clk axi_clk} {
        set port [sta::get_port_pin [get_ports $clock]]
        set connected [$port connected_pin_iterator]
        while {[$connected has_next]} {
            set load [$connected next]
            if {![$load is_load] || [$load is_top_level_port]} continue
            foreach rf {rise fall} {
                foreach side {min max} {
                    dict for {key time} [::clock_arrival::edges [lindex [$load vertices] 0] $rf $side] {
                        if {[lindex $key 0] eq $clock && [lindex $key 2] eq $rf} {
                            puts $out [list bare $clock $rf $side [get_full_name $load] $time]
                        }
                    }
                }
            }
        }
        $connected finish
    }
    close $out
    exit 0
}

# session of one mode at one corner
if {[info exists env(DMM_SKEW_MODE)]} {
    set mode $env(DMM_SKEW_MODE)
    set corner $env(DMM_CORNER)
    set ::corners [list [dict get $corner_names $corner] $corner]
    source $root/flow/backend_setup.tcl
    load_stage $env(DMM_DATABASE)
    read_spef -corner [dict get $corner_names $corner] $env(DMM_SPEF)
    set ::clock_tree_built 1
    read_constraints $root/constraints/dmm_$mode.sdc
    set_propagated_clock [all_clocks]

    # worst register path each way, as sign-off times it and then with both clock pins at the edge
    proc worst_paths {out view} {
        foreach {launch capture} {axi_clk clk clk axi_clk} {
            set from [all_registers -clock $launch]
            set to [all_registers -clock $capture]
            foreach side {max min} {
                set path_end [lindex [find_timing_paths -from $from -to $to -path_delay $side \
                                          -group_path_count 1 -endpoint_path_count 1] 0]
                # In shift mode the scan enable blocks every functional path, so one way may have none.
                if {$path_end eq ""} {
                    puts $out [list $view $launch $capture $side none]
                    continue
                }
                puts $out [list $view $launch $capture $side [format %.1f [expr {[$path_end slack] * 1e12}]] \
                               [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
            }
        }
    }
    set out [open $work/${mode}_$corner.txt w]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set latencies {}

    # Sign-off starts each clock at a BUFx4 ahead of its pin, which takes 20 ps on clk and 2 ps on
    # axi_clk at SS, so its slacks hold for pins that far apart. A negative source latency of the
    # driver's own delay puts both pins on the edge, as the models and the insertion figures count
    # them: the shift that the driver gives the pin's nearest load against the bare session, so
    # that the wire from the pin to that load stays in.
    set bare {}
    set source [open $work/bare_$corner.txt]
    foreach line [split [string trim [read $source]] \n] {
        lassign $line kind clock rf side load time
        if {$kind eq "bare"} { dict set bare $clock $rf $side $load $time }
    }
    close $source
    foreach clock {clk axi_clk} {
        set port [sta::get_port_pin [get_ports $clock]]
        foreach rf {rise fall} {
            foreach side {min max} {
                set nearest ""
                set connected [$port connected_pin_iterator]
                while {[$connected has_next]} {
                    set load [$connected next]
                    if {![$load is_load] || [$load is_top_level_port]} continue
                    dict for {key time} [::clock_arrival::edges [lindex [$load vertices] 0] $rf $side] {
                        if {[lindex $key 0] eq $clock && [lindex $key 2] eq $rf && ($nearest eq "" || $time < [lindex $nearest 1])} {
                            set nearest [list [get_full_name $load] $time]
                        }
                    }
                }
                $connected finish
                if {$nearest eq ""} { error "no $side $rf arrival at the loads of $clock" }
                lassign $nearest load time
                if {![dict exists $bare $clock $rf $side $load]} { error "no bare $side $rf arrival at $load" }
                set delay [expr {($time - [dict get $bare $clock $rf $side $load]) * 1e12}]
                puts $out [list driver $clock $rf $side [format %.1f $delay]]
                dict set latencies $clock $rf $side $delay
            }
        }
    }
    worst_paths $out signoff
    dict for {clock edges} $latencies {
        dict for {rf sides} $edges {
            dict for {side delay} $sides {
                set_clock_latency -source -$rf -[expr {$side eq "min" ? "early" : "late"}] [expr {-$delay}] [get_clocks $clock]
            }
        }
    }
    worst_paths $out pins
    close $out
    exit 0
}

# Each mode and corner in a session of its own, as sign-off times them.
file mkdir $work
set slacks {}
set drivers {}
foreach corner {SS TT FF} {
    file delete $work/bare_$corner.txt
    set ::env(DMM_SKEW_MODE) bare
    set ::env(DMM_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::env(DMM_THREADS) [info script] \
                    >& $work/bare_$corner.log}] || ![file exists $work/bare_$corner.txt]} {
        error "the bare session at $corner stopped, see $work/bare_$corner.log"
    }
}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        file delete $work/${mode}_$corner.txt
        set ::env(DMM_SKEW_MODE) $mode
        set ::env(DMM_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::env(DMM_THREADS) [info script] \
                        >& $work/${mode}_$corner.log}] || ![file exists $work/${mode}_$corner.txt]} {
            error "the $mode session at $corner stopped, see $work/${mode}_$corner.log"
        }
        set source [open $work/${mode}_$corner.txt]
        foreach line [split [string trim [read $source]] \n] {
            if {[lindex $line 0] eq "driver"} {
                lassign $line kind clock rf side delay
                dict set drivers $mode $corner $clock $rf $side $delay
                continue
            }
            lassign $line view launch capture side slack start end
            dict set slacks $view $mode $corner $launch $side [list $slack $start $end]
        }
        close $source
    }
}
unset ::env(DMM_SKEW_MODE) ::env(DMM_CORNER)

puts [format "%-8s %-6s %-6s %11s %11s %11s %11s %15s" view mode corner "a->c setup" "a->c hold" "c->a setup" "c->a hold" "driver clk/axi"]
dict for {view modes} $slacks {
    dict for {mode corners} $modes {
        dict for {corner launches} $corners {
            puts [format "%-8s %-6s %-6s %11s %11s %11s %11s %15s" $view $mode $corner \
                      [lindex [dict get $launches axi_clk max] 0] [lindex [dict get $launches axi_clk min] 0] \
                      [lindex [dict get $launches clk max] 0] [lindex [dict get $launches clk min] 0] \
                      [dict get $drivers $mode $corner clk rise max]/[dict get $drivers $mode $corner axi_clk rise max]]
        }
    }
}

# A clock pin that the SM drives late by d moves every capture on that clock by d, so the paths
# into its domain lose d of hold and the paths out of it lose d of setup.
foreach {late early} {clk axi_clk axi_clk clk} {
    set bound ""
    dict for {mode corners} [dict get $slacks pins] {
        dict for {corner launches} $corners {
            foreach {launch side} [list $early min $late max] {
                lassign [dict get $launches $launch $side] slack start end
                if {$slack eq "none"} continue
                if {$bound eq "" || $slack < [lindex $bound 0]} {
                    set bound [list $slack "[expr {$side eq "min" ? "hold" : "setup"}] $mode $corner, $start to $end"]
                }
            }
        }
    }
    if {$bound eq ""} { error "no path between the clocks" }
    puts [format "%s may reach its pin at most %.1f ps after %s (%s)" $late [lindex $bound 0] $early [lindex $bound 1]]
}
