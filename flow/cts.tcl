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
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none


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

# SRAM clock pins. The registers beside the banks are all behind clock gates, so the nearest free
# leaf is 50 to 100 um away, and an SRAM clock pin is a heavy load. Hung on that leaf directly, an
# SRAM came 130 ps late, and with one buffer beside the leaf 120 ps late, almost all of it in the
# long wire into the pin. Each SRAM gets two buffers: one beside the leaf's driver, fed two levels
# above the leaf so that the two stages take the place of the two that they bypass, and one at the
# SRAM that drives the pin alone.
proc input_net {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "OUTPUT"} continue
        set input [[$term getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
    return $net
}

proc sram_buffer {name input location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts(sram_buffer)] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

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
    set source [input_net [input_net $best]]
    set line [sram_buffer sram_clock_line_$sram_index $source [lrange [driver_location $best] 1 2]]
    $term connect [sram_buffer sram_clock_$sram_index $line [list $x $y]]
    puts [format "sram %s clock from %s, %.1f um from the leaf driver" [[$term getInst] getName] \
        [$source getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr sram_index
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
    set branch [odb::dbNet_create $block $name]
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

# Every register read crosses between the two domains, so the roots must match as well. The earlier
# tree gets a chain of buffers ahead of its root, at its port. The count comes from the difference in
# steps, and a second look adds what is left.
proc mean_latency {clock} {
    lindex [dict get [clock_latencies] $clock slow] 1
}

set inserted 0
foreach pass {1 2 3} {
    set difference [expr {[mean_latency clk] - [mean_latency axi_clk]}]
    if {abs($difference) <= $cts(balance_tolerance)} break
    set early [expr {$difference > 0 ? "axi_clk" : "clk"}]
    set port [$block findBTerm $early]
    lassign [$port getFirstPinLocation] found x y
    set count [expr {max(1, int(floor(abs($difference) / $cts(root_step) + 0.5)))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $cts(balance_buffer) \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name ${early}_balance_$inserted
        incr inserted
    }
    estimate_parasitics -placement
}
set difference [expr {[mean_latency clk] - [mean_latency axi_clk]}]
global_connect
puts [format "root balance: %d buffers, roots %.1f ps apart" $inserted $difference]
if {abs($difference) > $cts(root_tolerance)} { error "the roots are [format %.1f $difference] ps apart" }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree
report_slack_summary cts
write_db $::env(DMM_OUTPUT)
