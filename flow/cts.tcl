# Clock trees for clk and axi_clk
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
read_constraints $root/constraints/dmm_flow.sdc
set_clock_wire_model
set_dont_use $backend_dont_use
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# registers that they talk to. We take their clock pins off before the tree is built and hang each
# one on the leaf net of the register tree nearest to it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    lappend sram_clocks $term [[$term getNet] getName]
    $term disconnect
}

# tree
# No dummy loads: they only evened out the leaf loads for the builder (769 inverters in run 013), and
# the leaf balance below evens out the latencies.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
    -sink_clustering_buffer $cts(leaf_buffer) -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -dont_use_dummy_load -repair_clock_nets -apply_ndr none


# Walk a clock net down through buffers and inverters: the register clock pins below it, the clock
# gates that it drives, and the leaf nets that drive registers.
proc clock_fanout {clock_net} {
    set registers {}
    set gates {}
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_registers 0
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } elseif {[regexp {^ICG} $master]} {
                lappend gates $inst
            } elseif {[regexp {^(DFF|SDF|DLL)} $master]} {
                lappend registers "[$inst getName]/[[$term getMTerm] getName]"
                set drives_registers 1
            }
        }
        if {$drives_registers} { lappend leaves $net }
    }
    return [list $registers $gates $leaves]
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return [$term getAvgXY] }
    }
    return {}
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree

# The tree builder brings the clock gates in on a tree of their own and only coarsely matches their
# branches to the free registers: gated registers came in up to 80 ps early, and every scan hop from
# an early to a late register then missed hold. Each leaf whose registers are early on average by
# more than half a step gets buffers ahead of its driver, about one for each step of delay.
proc slow_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        set term [sta::sta_to_db_pin $pin]
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        dict set found $name [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
}

# leaf nets below a clock net, through buffers, inverters and clock gates, with their register pins
proc clock_leaves {clock_net} {
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [clock_fanout $net] registers gates below
        foreach leaf $below {
            set direct {}
            foreach term [$leaf getITerms] {
                set master [[[$term getInst] getMaster] getName]
                if {[regexp {^(DFF|SDF|DLL)} $master] && [[$term getMTerm] getIoType] eq "INPUT"} {
                    lappend direct "[[$term getInst] getName]/[[$term getMTerm] getName]"
                }
            }
            dict set leaves [$leaf getName] $direct
        }
        foreach gate $gates { lappend pending [[$gate findITerm GCLK] getNet] }
    }
    return $leaves
}

proc mean_of {latencies pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {[dict exists $latencies $pin]} {
            set sum [expr {$sum + [dict get $latencies $pin]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# insert_buffer -load_pins crashed on these pins, so the buffers are put in by hand.
proc buffer_ahead_of {term name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts(balance_buffer)] $name]
    set net [$term getNet]
    set branch [odb::dbNet_create $block ${name}_out]
    $branch setSigType CLOCK
    $term disconnect
    $term connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[[$term getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

proc driver_input {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} { return [$inst findITerm CLK] }
        if {[regexp {^(BUF|INV)} $master]} { return [$inst findITerm A] }
    }
    return ""
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return [$term getInst] }
    }
    return ""
}

# The tree builder pads the clock gates' branches with delay buffers, and overshoots: some gated
# branches came in 20 to 40 ps after the mean, and they alone set the insertion delay. A delay
# buffer whose registers are late on average by more than a margin goes, its loads moving to its
# input net. Within a pass, a buffer below one that went is left for the next look.
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT"} { lappend loads $term }
    }
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
}

# Leaf and delay buffer sizes
# The builder does not cluster a tree under 200 registers, and each leaf of such a tree is its root
# buffer (BUFx16f SLVT) for 4 to 24 registers at 10 to 25 ps of slew, and the clustered trees keep a
# few BUFx12 leaves of their own. The delay buffers are the root buffer as well, even where one
# drives nothing but the next one of a chain. Each of these buffers takes the smallest size that
# keeps the slew at its loads within a limit at SS.
proc load_pins {inst} {
    set pins {}
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    return $pins
}

proc size_to_slew {inst cells limit} {
    set pins [load_pins $inst]
    foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set worst 0.0
        foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
        if {$worst <= $limit} break
    }
    return $cell
}

proc drives_registers_only {inst} {
    foreach pin [load_pins $inst] {
        if {![regexp {^(DFF|SDF|DLL)} [get_property [$pin instance] ref_name]]} { return 0 }
    }
    return 1
}

proc stage_delay {first last} {
    expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] - [get_property [get_pins [$first getName]/A] arrival_max_rise]}
}

set small_leaves {}
set delay_chains {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* $name] && [lsearch [concat $cts(root_buffer) $cts(buffers)] $master] >= 0 \
            && [drives_registers_only $inst]} {
        dict set small_leaves $name $master
    }
    if {![string match delaybuf_* $name]} continue
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_* [$driver getName]] && [llength [load_pins $driver]] == 1} continue
    set chain [list $inst]
    while 1 {
        set next [load_pins [lindex $chain end]]
        if {[llength $next] != 1 || ![string match delaybuf_* [get_name [$next instance]]]} break
        lappend chain [sta::sta_to_db_inst [$next instance]]
    }
    lappend delay_chains [list $chain [stage_delay [lindex $chain 0] [lindex $chain end]]]
}

set sizes {}
dict for {name master} $small_leaves {
    dict incr sizes [size_to_slew [$block findInst $name] $cts(leaf_sizes) $cts(leaf_slew)]
}
puts "small-tree leaves: [dict size $small_leaves] sized to $sizes"
set sizes {}
foreach entry $delay_chains {
    foreach inst [lrange [lindex $entry 0] 0 end-1] { dict incr sizes [size_to_slew $inst $cts(delay_sizes) $cts(delay_slew)] }
}
puts "delay buffers: [llength $delay_chains] chains, the buffers ahead of each chain's last sized to $sizes"
estimate_parasitics -placement

# A chain of smaller delay buffers can come out slower than the builder's. Each one that does loses
# a buffer for each stage of the difference, from its head, so that the branch keeps its delay.
set chain_buffers_removed 0
foreach entry $delay_chains {
    lassign $entry chain before
    set after [stage_delay [lindex $chain 0] [lindex $chain end]]
    set count [expr {min([llength $chain] - 1, int(floor(($after - $before) / ($after / [llength $chain]) + 0.5)))}]
    for {set index 0} {$index < $count} {incr index} {
        remove_buffer [lindex $chain $index]
        incr chain_buffers_removed
    }
    puts [format "delay chain %s: %d buffers, %.1f ps, %.1f ps sized, %d removed" [[lindex $chain end] getName] \
        [llength $chain] $before $after [expr {max(0, $count)}]]
}
puts "delay chains: $chain_buffers_removed buffers removed to keep their delay"
estimate_parasitics -placement
report_clock_tree

set delay_buffers_removed 0
foreach pass {1 2 3} {
    set latencies [slow_latencies clk]
    set target [mean_of $latencies [dict keys $latencies]]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set below [concat {*}[dict values [clock_leaves [[$inst findITerm Y] getNet]]]]
        set mean [mean_of $latencies $below]
        if {$mean eq "" || $mean - $target <= $cts(late_margin)} continue
        lappend candidates [list $inst [llength $below] $below]
    }
    set moved {}
    set removed 0
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
        lassign $candidate inst count below
        set overlap 0
        foreach pin $below { if {[dict exists $moved $pin]} { set overlap 1; break } }
        if {$overlap} continue
        foreach pin $below { dict set moved $pin 1 }
        remove_buffer $inst
        incr removed
    }
    puts "late branches pass $pass: $removed delay buffers removed"
    incr delay_buffers_removed $removed
    if {!$removed} break
    estimate_parasitics -placement
}
report_clock_tree

set dbu [$block getDbUnitsPerMicron]
set leaf_buffers 0
foreach pass {1 2} {
    set inserted 0
    foreach clock {clk axi_clk} {
        set latencies [slow_latencies $clock]
        set leaves [clock_leaves [[$block findBTerm $clock] getNet]]
        set target [mean_of $latencies [concat {*}[dict values $leaves]]]
        if {$target eq ""} continue
        dict for {name sinks} $leaves {
            set leaf [mean_of $latencies $sinks]
            if {$leaf eq ""} continue
            set count [expr {int(floor(($target - $leaf) / $::cts(leaf_step) + 0.5))}]
            if {$count <= 0} continue
            set input [driver_input [$block findNet $name]]
            if {$input eq ""} continue
            for {set index 0} {$index < $count} {incr index} {
                buffer_ahead_of $input leaf_balance_$leaf_buffers
                incr leaf_buffers
                incr inserted
            }
        }
    }
    puts "leaf balance pass $pass: $inserted buffers"
    if {!$inserted} break
    estimate_parasitics -placement
}
report_clock_tree

# SRAM clock pins. The registers beside the banks are all behind clock gates, so the nearest free
# leaf is 50 to 100 um away, and an SRAM clock pin is a heavy load (25 fF). Tapped two levels above
# the nearest leaf, with one buffer beside the leaf's driver and one at the SRAM, the SRAMs came 50
# to 90 ps after the registers' mean, and their inputs, which need 50 ps of hold, took several hold
# buffers each. Each SRAM now gets a chain of three buffers: one beside the driver of its tap, so
# that the tap net carries one short stub and the register tree below it keeps its timing, one
# halfway to the SRAM and one at the SRAM that drives the pin alone. The tap then moves up the tree
# until the SRAM's clock comes a little ahead of the registers' mean.
proc buffer_input_net {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set input [[$driver findITerm A] getNet]
    return [expr {$input eq "NULL" ? "" : $input}]
}

proc sram_buffer {name input location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts(sram_buffer)] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# the tap's driver, or the port's pin for the root net
proc tap_location {net} {
    set driver [driver_location $net]
    if {[llength $driver] && [lindex $driver 0]} { return [lrange $driver 1 2] }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    error "clock net [$net getName] has no driver location"
}

proc place_sram_chain {tap first middle term} {
    lassign [tap_location $tap] x0 y0
    lassign [$term getAvgXY] found x1 y1
    $first setLocation $x0 $y0
    $middle setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# late arrival (derated) at the register clock pins of a clock, SRAMs left out
proc register_arrival_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set srams {}
set sram_index 0
foreach {term root} $sram_clocks {
    set best ""
    set best_distance inf
    lassign [$term getAvgXY] found x y
    foreach leaf [lindex [clock_fanout [$block findNet $root]] 2] {
        set leaf_driver [driver_location $leaf]
        if {![llength $leaf_driver] || ![lindex $leaf_driver 0]} continue
        set distance [expr {abs([lindex $leaf_driver 1] - $x) + abs([lindex $leaf_driver 2] - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set tap $best
    foreach level {1 2} {
        set up [buffer_input_net $tap]
        if {$up ne ""} { set tap $up }
    }
    set first [sram_buffer sram_clock_tap_$sram_index $tap {0 0}]
    set middle [sram_buffer sram_clock_line_$sram_index [[$first findITerm Y] getNet] {0 0}]
    set last [sram_buffer sram_clock_$sram_index [[$middle findITerm Y] getNet] [list $x $y]]
    $term connect [[$last findITerm Y] getNet]
    place_sram_chain $tap $first $middle $term
    lappend srams [list $term $first $middle $tap]
    incr sram_index
}

# The buffer at the SRAM drives its 25 fF pin, while the two ahead of it drive a stretch of wire and
# one buffer input, so those two are sized to their line on every pass, as the tap moves.
foreach pass {1 2 3 4 5 6} {
    estimate_parasitics -placement
    foreach entry $srams {
        lassign $entry term first middle tap
        size_to_slew $first $cts(sram_line_sizes) $cts(leaf_slew)
        size_to_slew $middle $cts(sram_line_sizes) $cts(leaf_slew)
    }
    set target [expr {[register_arrival_mean clk] - $cts(sram_lead)}]
    set moved 0
    set next {}
    foreach entry $srams {
        lassign $entry term first middle tap
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        puts [format "sram pass %d: %s %.1f ps from %s (target %.1f ps)" $pass $name $arrival [$tap getName] $target]
        if {$arrival > $target + $cts(sram_tolerance)} {
            set up [buffer_input_net $tap]
            if {$up ne ""} {
                set tap $up
                [$first findITerm A] disconnect
                [$first findITerm A] connect $tap
                place_sram_chain $tap $first $middle $term
                incr moved
            }
        }
        lappend next [list $term $first $middle $tap]
    }
    set srams $next
    if {!$moved} break
}
detailed_placement
estimate_parasitics -placement
report_clock_tree

# Every register read crosses between the two domains, so the roots must match as well. They are
# matched with clk later by cts(root_offset), because extraction brings clk's trunk in earlier than
# this stage's estimate and leaves axi_clk's where it was. The earlier
# tree gets a chain of buffers ahead of its root, at its port, one for each step of difference. The
# legalizer spreads the stacked buffers, which added 20 to 30 ps after the last look, so the chain is
# legalized before each look, and a look that finds the padded tree late takes buffers out again.
proc mean_latency {clock} {
    lindex [dict get [clock_latencies] $clock slow] 1
}

proc balance_chain {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${clock}_balance_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

set inserted 0
set removed 0
foreach pass {1 2 3 4} {
    set difference [expr {[mean_latency clk] - [mean_latency axi_clk] - $cts(root_offset)}]
    puts [format "root balance pass %d: clk mean %+.1f ps from axi_clk's, beyond the offset" $pass $difference]
    if {abs($difference) <= $cts(balance_tolerance)} break
    set early [expr {$difference > 0 ? "axi_clk" : "clk"}]
    set late [expr {$difference > 0 ? "clk" : "axi_clk"}]
    set count [expr {max(1, int(floor(abs($difference) / $cts(root_step) + 0.5)))}]
    set chain [balance_chain $late]
    if {[llength $chain]} {
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
            remove_buffer $inst
            incr removed
        }
    } else {
        set port [$block findBTerm $early]
        lassign [$port getFirstPinLocation] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $cts(balance_buffer) \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name ${early}_balance_$inserted
            incr inserted
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
set difference [expr {[mean_latency clk] - [mean_latency axi_clk] - $cts(root_offset)}]
global_connect
puts [format "root balance: %d buffers in, %d out, roots %.1f ps apart beyond the offset" $inserted $removed $difference]
if {abs($difference) > $cts(root_tolerance)} { error "the roots are [format %.1f $difference] ps apart" }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree
report_slack_summary cts
write_db $::env(DMM_OUTPUT)
