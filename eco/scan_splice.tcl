# Scan for the ECO's flops: splice each used spare flop into a chain on its own clock, then even the
# chain lengths again by moving flops across the boundaries between neighbouring chains.
#
# Sourced by eco/status_clear.tcl after flow/netlist.tcl (driver, passes, input_net, samples_port)
# and after its own procs cell, pin_net, centre, source_of and join_pin. Every connection goes
# through join_pin, so each net whose pins change is routed again and listed in the record.
#
# The stitch (flow/scan_order.tcl) walks the clk tree and then the axi_clk tree and cuts the walk
# into eight chains of equal length, so only the last chain holds axi_clk flops, after its lockup
# latch. An axi_clk spare can therefore only go into that chain; a clk spare goes into the shortest
# chain that has a hop on its clock net. Flops then move from the chains over their target length
# into chains under it, each out of a hop and into one nearby, so that only short nets near the
# flops change: a chain's first or last flop would take the scan port's long net with it, which may
# lie on the held layers above M6.

# A chain from its scan_out port back to its scan_in port, through buffers, delay cells and the
# lockup latch. Returns a list of elements in shift order, each {inst reader}: reader is the input
# pin (or port) that takes the element's output on the way to scan_out.
proc scan_chain {chain} {
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set reader $port
    set elements {}
    while 1 {
        lassign [driver $net] kind term
        if {$kind eq "port"} {
            if {[$term getName] ne "scan_in\[$chain\]"} { error "chain $chain starts at [$term getName]" }
            break
        }
        if {$kind ne "cell"} { error "chain $chain: net [$net getName] has no driver" }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend elements [list $inst $reader]
            set reader [$inst findITerm SI]
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            lappend elements [list $inst $reader]
            set reader [$inst findITerm D]
        } elseif {[passes $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set reader $input }
            }
        } else {
            error "chain $chain passes through [$inst getName] ($master)"
        }
        set net [$reader getNet]
    }
    return [lreverse $elements]
}

proc scan_flop_count {elements} {
    set count 0
    foreach element $elements {
        if {[string match SDF* [[[lindex $element 0] getMaster] getName]]} { incr count }
    }
    return $count
}

proc scan_chains {} {
    set ::chain_of [dict create]
    for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
        set ::chain_elements($chain) [scan_chain $chain]
        foreach element $::chain_elements($chain) { dict set ::chain_of [[lindex $element 0] getName] $chain }
    }
}

proc scan_lengths {} {
    set lengths {}
    for {set chain 0} {$chain < $::scan(chains)} {incr chain} { lappend lengths [scan_flop_count $::chain_elements($chain)] }
    return $lengths
}

# Each used flop joins scan_en and goes in ahead of a flop on its own clock net whose scan input
# comes from another flop, so never at a chain's end: the hop in the shortest chain, the nearest
# one within it.
proc splice {flop} {
    set clock [pin_net $flop CLK]
    lassign [centre $flop] x y
    set lengths [scan_lengths]
    set best NULL
    set best_key {}
    foreach term [$clock getITerms] {
        set next [$term getInst]
        if {$next eq $flop || ![string match SDF* [[$next getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} continue
        if {[string match spare_* [$next getName]]} continue
        set previous [source_of [pin_net $next SI]]
        if {$previous eq "NULL" || ![string match SDF* [[[$previous getInst] getMaster] getName]]} continue
        if {[[$previous getInst] getName] in $::spliced} continue
        if {![dict exists $::chain_of [$next getName]]} { error "[$next getName] is on no chain" }
        set chain [dict get $::chain_of [$next getName]]
        lassign [centre $next] nx ny
        set key [list [lindex $lengths $chain] [expr {abs($nx - $x) + abs($ny - $y)}]]
        if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $next
            set best_key $key
            set best_chain $chain
        }
    }
    if {$best eq "NULL"} { error "no chain hop on the clock of [$flop getName]" }
    join_pin $flop SE [pin_net $best SE]
    join_pin $flop SI [pin_net $best SI]
    join_pin $best SI [pin_net $flop QN]
    lappend ::spliced [$best getName] [$flop getName]
    scan_chains
    puts [format "eco: [$flop getName] spliced into chain %d (%d flops before) ahead of [$best getName], %.1f um away" \
        $best_chain [lindex $best_key 0] [expr {[lindex $best_key 1] / double($::dbu)}]]
    lappend ::splices [list [$flop getName] $best_chain [$best getName] [expr {[lindex $best_key 1] / double($::dbu)}]]
}

# Move one flop from chain $from into chain $to: a flop F of $from whose neighbours P and S in the
# chain are scan flops leaves it (S takes its scan input from P's side), and goes in ahead of a flop
# B of $to whose scan input comes from a scan flop A. Of all such pairs, the one with the shortest
# new hops (A or the cells after it to F, F to B, P's side to S) is taken, with 20 um added for each
# new hop between two leaf clock nets. Only nets near the flops change, never a scan port's net.
proc scan_xy {inst} {
    lassign [centre $inst] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [[$inst findITerm CLK] getNet]
}

proc transfer {from to} {
    set out {}
    set elements $::chain_elements($from)
    for {set k 1} {$k < [llength $elements] - 1} {incr k} {
        lassign [lindex $elements [expr {$k - 1}]] p
        lassign [lindex $elements $k] f reader
        lassign [lindex $elements [expr {$k + 1}]] s
        set ok 1
        foreach inst [list $p $f $s] {
            if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] ||
                [$inst getName] in $::spliced} { set ok 0 }
        }
        if {!$ok} continue
        lassign [scan_xy $p] px py pclock
        lassign [scan_xy $f] fx fy fclock
        lassign [scan_xy $s] sx sy sclock
        set cost [expr {abs($px - $sx) + abs($py - $sy) + ($pclock eq $sclock ? 0 : 20)}]
        lappend out [list $f $reader $s $fx $fy $fclock $cost]
    }
    set in {}
    set elements $::chain_elements($to)
    for {set k 1} {$k < [llength $elements]} {incr k} {
        lassign [lindex $elements [expr {$k - 1}]] a
        lassign [lindex $elements $k] b
        set ok 1
        foreach inst [list $a $b] {
            if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] ||
                [$inst getName] in $::spliced} { set ok 0 }
        }
        if {!$ok} continue
        lassign [scan_xy $a] ax ay aclock
        lassign [scan_xy $b] bx by bclock
        lappend in [list $b $ax $ay $aclock $bx $by $bclock]
    }
    set best {}
    set best_cost inf
    foreach candidate $out {
        lassign $candidate f reader s fx fy fclock cost
        if {$cost >= $best_cost} continue
        foreach hop $in {
            lassign $hop b ax ay aclock bx by bclock
            set total [expr {$cost + abs($fx - $ax) + abs($fy - $ay) + abs($fx - $bx) + abs($fy - $by) +
                ($aclock eq $fclock ? 0 : 20) + ($bclock eq $fclock ? 0 : 20)}]
            if {$total < $best_cost} {
                set best_cost $total
                set best [list $f $reader $s $b]
            }
        }
    }
    if {![llength $best]} { error "no flop of chain $from can move to chain $to" }
    return [list $best_cost {*}$best]
}

proc apply_transfer {from to f reader s b cost} {
    if {[clock_port [pin_net $f CLK]] ne [clock_port [pin_net $b CLK]]} {
        error "[$f getName] and [$b getName] are on different clocks"
    }
    join_pin [$reader getInst] [[$reader getMTerm] getName] [pin_net $f SI]
    join_pin $f SI [pin_net $b SI]
    join_pin $b SI [pin_net $f QN]
    lappend ::spliced [$f getName] [$b getName] [$s getName]
    lappend ::moves [list [$f getName] $from $to [$b getName] [format %.1f $cost]]
    puts [format "eco: [$f getName] moved from chain %d to chain %d ahead of [$b getName], new hops %.1f um" $from $to $cost]
    scan_chains
}

# Even the lengths to one flop apart: of the ways to give the remainder's extra flop to some
# chains, one that moves the fewest flops; each move then goes from a chain over its length to
# the chain under its length with the shortest new hops.
proc even_chains {} {
    set lengths [scan_lengths]
    set total [tcl::mathop::+ {*}$lengths]
    set chains $::scan(chains)
    set base [expr {$total / $chains}]
    set extra [expr {$total % $chains}]
    set best_target {}
    set best_count inf
    for {set mask 0} {$mask < (1 << $chains)} {incr mask} {
        set ones 0
        for {set bit 0} {$bit < $chains} {incr bit} { incr ones [expr {($mask >> $bit) & 1}] }
        if {$ones != $extra} continue
        set target {}
        set count 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            lappend target [expr {$base + (($mask >> $chain) & 1)}]
            set over [expr {[lindex $lengths $chain] - [lindex $target end]}]
            if {$over > 0} { incr count $over }
        }
        if {$count < $best_count} {
            set best_count $count
            set best_target $target
        }
    }
    puts "eco: chain lengths [join $lengths { }] before evening, target [join $best_target { }], $best_count flops to move"
    set ::moves {}
    while 1 {
        set lengths [scan_lengths]
        set over {}
        set under {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set difference [expr {[lindex $lengths $chain] - [lindex $best_target $chain]}]
            if {$difference > 0} { lappend over $chain }
            if {$difference < 0} { lappend under $chain }
        }
        if {![llength $over]} break
        set choice {}
        foreach from $over {
            foreach to $under {
                lassign [transfer $from $to] cost f reader s b
                if {![llength $choice] || $cost < [lindex $choice 2]} { set choice [list $from $to $cost $f $reader $s $b] }
            }
        }
        lassign $choice from to cost f reader s b
        apply_transfer $from $to $f $reader $s $b $cost
    }
    set lengths [scan_lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "eco: chain lengths [join $lengths { }] after evening"
    if {$longest - $shortest > 1} { error "chains still of $shortest to $longest flops" }
    return $lengths
}
