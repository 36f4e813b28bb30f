# Scan for the ECO's flops: splice each used spare flop into a chain on its own clock, then even the
# chain lengths again by moving flops across the boundaries between neighbouring chains.
#
# Sourced by eco/status_clear.tcl after flow/netlist.tcl (driver, passes, input_net, samples_port)
# and after its own procs cell, pin_net, centre, source_of and join_pin. Every connection goes
# through join_pin, so each net whose pins change is routed again and listed in the record.
#
# The stitch (flow/scan_order.tcl) walks the clk tree and then the axi_clk tree and cuts the walk
# into eight chains of equal length, so the boundary between chain i and chain i + 1 joins two
# neighbours of the walk, and only the last chain holds axi_clk flops, after its lockup latch. An
# axi_clk spare can therefore only go into that chain; a clk spare goes into the shortest chain that
# has a hop on its clock net. Moving the first flop of a chain to the end of the one before it (or
# the reverse) then evens the lengths: a hop between neighbours of the walk, and no lockup latch.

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

# Move the first flop of chain + 1 to the end of chain. Its old place takes the next flop's scan
# input from the scan_in side; it takes its scan input from the old last flop and drives that
# flop's reader towards scan_out.
proc move_head_back {chain} {
    set next [expr {$chain + 1}]
    lassign [lindex $::chain_elements($chain) end] last last_reader
    lassign [lindex $::chain_elements($next) 0] head head_reader
    lassign [lindex $::chain_elements($next) 1] second
    foreach inst [list $last $head $second] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            error "boundary $chain/$next: [$inst getName] is not a base scan flop"
        }
    }
    if {[samples_port $head]} { error "boundary $chain/$next: [$head getName] samples a port and cannot end a chain" }
    set head_input [pin_net $head SI]
    join_pin [$head_reader getInst] [[$head_reader getMTerm] getName] $head_input
    join_pin [$last_reader getInst] [[$last_reader getMTerm] getName] [pin_net $head QN]
    join_pin $head SI [pin_net $last QN]
    lappend ::spliced [$head getName] [$second getName]
    lappend ::moves [list [$head getName] $next $chain]
    puts "eco: [$head getName] moved from the head of chain $next to the end of chain $chain"
}

# Move the last flop of chain to the head of chain + 1.
proc move_tail_forward {chain} {
    set next [expr {$chain + 1}]
    lassign [lindex $::chain_elements($chain) end] last last_reader
    lassign [lindex $::chain_elements($chain) end-1] before
    lassign [lindex $::chain_elements($next) 0] head
    foreach inst [list $before $last $head] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            error "boundary $chain/$next: [$inst getName] is not a base scan flop"
        }
    }
    if {[samples_port $before]} { error "boundary $chain/$next: [$before getName] samples a port and cannot end a chain" }
    set last_input [pin_net $last SI]
    join_pin [$last_reader getInst] [[$last_reader getMTerm] getName] $last_input
    join_pin $last SI [pin_net $head SI]
    join_pin $head SI [pin_net $last QN]
    lappend ::spliced [$last getName] [$head getName]
    lappend ::moves [list [$last getName] $chain $next]
    puts "eco: [$last getName] moved from the end of chain $chain to the head of chain $next"
}

# Even the lengths: of the ways to give the remainder's extra flop to some chains, the one that
# moves the fewest flops across boundaries. Boundary i moves (flops in chains 0..i) less (their
# target) forward.
proc even_chains {} {
    set lengths [scan_lengths]
    set total [tcl::mathop::+ {*}$lengths]
    set chains $::scan(chains)
    set base [expr {$total / $chains}]
    set extra [expr {$total % $chains}]
    set best {}
    set best_cost inf
    for {set mask 0} {$mask < (1 << $chains)} {incr mask} {
        set ones 0
        for {set bit 0} {$bit < $chains} {incr bit} { incr ones [expr {($mask >> $bit) & 1}] }
        if {$ones != $extra} continue
        set cost 0
        set shifts {}
        set have 0
        set want 0
        for {set chain 0} {$chain < $chains - 1} {incr chain} {
            incr have [lindex $lengths $chain]
            incr want [expr {$base + (($mask >> $chain) & 1)}]
            lappend shifts [expr {$have - $want}]
            incr cost [expr {abs($have - $want)}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $shifts
        }
    }
    puts "eco: chain lengths [join $lengths { }] before evening, $best_cost flops to move"
    set ::moves {}
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        set shift [lindex $best $chain]
        while {$shift != 0} {
            if {$shift > 0} {
                move_tail_forward $chain
                incr shift -1
            } else {
                move_head_back $chain
                incr shift 1
            }
            scan_chains
        }
    }
    set lengths [scan_lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "eco: chain lengths [join $lengths { }] after evening"
    if {$longest - $shortest > 1} { error "chains still of $shortest to $longest flops" }
    return $lengths
}
