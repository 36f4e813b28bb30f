# Slack of the register paths between clk and axi_clk, and how far apart the SM may bring the two pins
set corner_names {SS slow TT typical FF fast}
set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize $env(DMM_WORK)]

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

    # Sign-off starts each clock at a BUFx4 ahead of its pin, which takes 24 ps on clk and 2 ps on
    # axi_clk at SS, so its slacks hold for pins that far apart. A negative source latency of the
    # driver's delay (the arrival at the nearest load of the pin) puts both pins on the edge, as the
    # models and the insertion figures count them.
    foreach clock {clk axi_clk} {
        set port [sta::get_port_pin [get_ports $clock]]
        foreach rf {rise fall} {
            foreach side {min max} {
                set delays {}
                set connected [$port connected_pin_iterator]
                while {[$connected has_next]} {
                    set load [$connected next]
                    if {![$load is_load] || [$load is_top_level_port]} continue
                    dict for {key time} [::clock_arrival::edges [lindex [$load vertices] 0] $rf $side] {
                        if {[lindex $key 0] eq $clock && [lindex $key 2] eq $rf} { lappend delays $time }
                    }
                }
                $connected finish
                if {![llength $delays]} { error "no $side $rf arrival at the loads of $clock" }
                set delay [expr {[tcl::mathfunc::min {*}$delays] * 1e12}]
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
