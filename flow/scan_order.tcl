# Scan chains reordered along the built clock trees
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# The chains were stitched by location before the tree existed, so a hop often joined two registers
# on different leaf buffers, or on a gated and a free branch, and the skew between them had to be
# met with hold buffers. The chains now follow a depth-first walk of each clock tree, so that
# consecutive registers share a leaf buffer wherever they can and the common clock path cancels the
# skew. Within a leaf, and between the subtrees of one net, the walk goes to the nearest one next.

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc tree_child {term} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKBUF|CKINV)} $master] || ([regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK")} {
        return [output_net $inst]
    }
    return NULL
}

# the registers below a clock net, in walk order, each as {inst x y}
proc walk {net cursor} {
    set flops {}
    set subtrees {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
            continue
        }
        set below [tree_child $term]
        if {$below ne "NULL"} { lappend subtrees $below }
    }
    set order {}
    while {[llength $flops]} {
        set nearest [nearest $flops $cursor]
        set flop [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
        lappend order $flop
        set cursor [lrange $flop 1 2]
    }
    set branches {}
    foreach below $subtrees {
        set registers [walk $below $cursor]
        if {[llength $registers]} { lappend branches $registers }
    }
    while {[llength $branches]} {
        set best 0
        set best_distance inf
        set index 0
        foreach branch $branches {
            set distance [distance [lrange [lindex $branch 0] 1 2] $cursor]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set branch [lindex $branches $best]
        set branches [lreplace $branches $best $best]
        lappend order {*}$branch
        set cursor [lrange [lindex $branch end] 1 2]
    }
    return $order
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {flops cursor} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
        set d [distance [lrange $flop 1 2] $cursor]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    return $best
}

# scan ports and their port buffers
set heads {}
set tails {}
set chains $scan(chains)
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [passes [$term getInst]]} { set buffer [$term getInst] }
    }
    if {$buffer eq ""} { error "scan_in\[$chain\] has no port buffer" }
    lappend heads [output_net $buffer]

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [driver $net] kind term
    if {$kind ne "cell" || ![passes [$term getInst]]} { error "scan_out\[$chain\] has no port buffer" }
    lappend tails [lindex [lmap input [[$term getInst] getITerms] { if {[$input isInputSignal]} { set input } else continue }] 0]
}

# Take the old chains apart: every scan input, the lockup latches and the buffers that drove only
# scan inputs.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [lsearch -exact $::heads $net] < 0} {
        set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $loads]} return
        lassign [driver $net] kind term
        if {$kind ne "cell"} return
        set inst [$term getInst]
        if {![passes $inst] && ![string match scan_lockup_* [$inst getName]]} return
        set input [input_net $inst]
        if {[string match scan_lockup_* [$inst getName]]} {
            set input [[$inst findITerm D] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set flops_before 0
set freed {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set term [$inst findITerm SI]
    set net [$term getNet]
    $term disconnect
    lappend freed $net
    incr flops_before
}
foreach term $tails {
    set net [$term getNet]
    $term disconnect
    lappend freed $net
}
set removed_buffers [llength [$block getInsts]]
foreach net [lsort -unique $freed] {
    if {[$block findNet [$net getName]] ne "NULL"} { remove_dead_drivers $net }
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} { error "lockup latch [$inst getName] is still in use" }
}
set removed_buffers [expr {$removed_buffers - [llength [$block getInsts]]}]
puts "old chains taken apart: $flops_before scan inputs, $removed_buffers buffers and latches removed"

# one walk per clock, the core clock first, so that only one chain changes clock
set order {}
foreach clock {clk axi_clk} {
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set registers [walk [$port getNet] [list $x $y]]
    puts "$clock: [llength $registers] scan flops in walk order"
    foreach register $registers { lappend order [list [lindex $register 0] $clock {*}[lrange $register 1 2]] }
}
set count [llength $order]
if {$count != $flops_before} { error "the walks found $count scan flops of $flops_before" }

# Eight chains of equal length. A chain must not end on a flop that samples a port (the first stage
# of a synchronizer), so such a flop trades places with the one before it.
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    for {set back 1} {[samples_port [lindex $members end 0]]} {incr back} {
        if {$back >= $length} { error "chain $chain can only end on a flop that samples a port" }
        set last [lindex $members end]
        set members [lreplace $members end end]
        set members [linsert $members end-[expr {$back - 1}] $last]
    }
    set chain_order($chain) $members
}

# stitch
proc qn_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_QN"]
        $term connect $net
    }
    return $net
}

set lockup_master [$db findMaster $scan(lockup_master)]
set lockups 0
set hops 0
set leaf_hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [lindex $heads $chain]
    set previous {}
    foreach member $chain_order($chain) {
        lassign $member inst clock x y
        if {$previous ne ""} {
            incr hops
            set before [[[lindex $previous 0] findITerm CLK] getNet]
            if {$before eq [[$inst findITerm CLK] getNet]} { incr leaf_hops }
        }
        if {$previous ne "" && [lindex $previous 1] ne $clock} {
            set net [lockup_latch $lockup_master $chain $net $previous]
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [qn_net $inst]
        set previous $member
    }
    [lindex $tails $chain] connect $net
    puts "chain $chain: [llength $chain_order($chain)] flops"
}
puts [format "scan hops: %d, %d under one leaf buffer (%.1f%%), lockup latches: %d" \
    $hops $leaf_hops [expr {100.0 * $leaf_hops / $hops}] $lockups]
global_connect

detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $root/constraints/dmm_flow.sdc
check_constraints
set_clock_wire_model
estimate_parasitics -placement
report_clock_tree
report_slack_summary scan_order
write_db $::env(DMM_OUTPUT)
