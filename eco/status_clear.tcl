# STATUS bits 3:2 write-one-to-clear, wired in metal from the base's spare cells
#
# The base's routed database keeps every cell where it is. The change takes spare gates and flops by
# query, nearest to the logic that each one joins, and moves only wires: spare inputs leave their
# tie nets for the new nets, and the nets whose pins change are routed again. A hold miss on a new
# path takes a spare delay cell or buffer, never a new cell.
set ::corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
load_stage $::env(DMM_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(DMM_REPORTS)
file mkdir $reports

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is open" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# Walk back from a net through buffers and delay cells to the gate or register that makes it.
proc source_of {net} {
    while 1 {
        set term [driver_of $net]
        if {$term eq "NULL"} { return NULL }
        set master [[[$term getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} { return $term }
        set net [pin_net [$term getInst] A]
    }
}

# nets whose pins change, for the router and the record (all of them, and those of this round)
set touched [dict create]
set round_nets [dict create]
proc touch {net} {
    if {$net eq "NULL"} return
    dict set ::touched [$net getName] $net
    dict set ::round_nets [$net getName] $net
}

proc join_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} { $old setDoNotTouch 0 }
    touch $old
    $term disconnect
    $term connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    $net setSigType SIGNAL
    return $net
}

# Spares
# An unused spare has every input on its group's tie net. The nearest one of the kind asked for is
# taken, and the distance to the cell that it serves is kept for the record.
set taken {}
set used {}
proc take_spare {kind near role} {
    lassign $near x y
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_*_${kind}_* $name] || [lsearch -exact $::taken $name] >= 0} continue
        set free 1
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && ![string match spare_*_tie_lo [[$term getNet] getName]]} { set free 0 }
        }
        if {!$free} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no spare $kind left for $role" }
    lappend ::taken [$best getName]
    lappend ::used [list [$best getName] [[$best getMaster] getName] $role [expr {$best_distance / double($::dbu)}]]
    $best setDoNotTouch 0
    return $best
}

# A gate from a spare: inputs by pin name, output to a new net (or to a given one)
proc gate {kind near role inputs {output ""}} {
    set inst [take_spare $kind $near $role]
    dict for {pin net} $inputs { join_pin $inst $pin $net }
    if {$output eq ""} { set output [new_net $role] }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $output
            touch $output
        }
    }
    return $output
}

# The existing registers and nets that the change reads
set write_value2 [cell {regs.write_value[2]$_DFFE_PP_}]
set write_enable [cell {regs.write_enable$_DFFE_PP_}]
set response_error [cell {regs.response_error$_SDFFE_PP0P_}]
set address_full [cell {regs.address_full$_SDFFE_PP0P_}]
set data_full [cell {regs.data_full$_SDFFE_PP0P_}]
set axi_reset [cell {axi_rst$_DFF_P_}]
set overflow_seen [cell {regs.overflow_seen$_SDFF_PP0_}]
set conservative_seen [cell {regs.conservative_seen$_SDFF_PP0_}]
for {set bit 0} {$bit < 6} {incr bit} {
    set word_low($bit) [pin_net [cell "regs.write_word\[$bit\]\$_DFFE_PP_"] QN]
}
set axi_side [centre $write_enable]

# write_now: the NOR of the two empty flags, which the response and limit logic share
set write_now NULL
foreach term [[pin_net $address_full QN] getITerms] {
    set inst [$term getInst]
    if {![string match NOR2* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq [pin_net $data_full QN]} { set write_now [pin_net $inst Y] }
    }
}
if {$write_now eq "NULL"} { error "no NOR of address_full and data_full" }

# data_take: the select of write_value[2]'s load mux (AO21: A1 the data, A2 the take)
set load_mux [source_of [pin_net $write_value2 D]]
if {![string match AO21* [[[$load_mux getInst] getMaster] getName]]} { error "write_value[2] is not loaded through an AO21" }
set data_take [pin_net [$load_mux getInst] A2]

# The incremental global route follows every connection made from here on.
global_route -start_incremental

# wdata bit 3 reaches a spare buffer first, so that the port keeps a buffer of its own
set wdata3_port [$block findBTerm {s_axi_wdata[3]}]
set wdata3 [$wdata3_port getNet]
if {$wdata3 eq "NULL"} {
    set wdata3 [odb::dbNet_create $block {s_axi_wdata[3]}]
    $wdata3_port connect $wdata3
}
touch $wdata3
set port_location [lrange [$wdata3_port getFirstPinLocation] 1 2]
set wdata3_buffered [gate buf $port_location wdata3_buffer [dict create A $wdata3]]

# spare flops, each on the clock net that its register gets in synthesis
set value3 [take_spare flop [centre $write_value2] write_value3]
set request [take_spare flop $axi_side clear_request]
set armed [take_spare flop [centre $conservative_seen] clear_armed]
join_pin $value3 CLK [pin_net $write_value2 CLK]
join_pin $request CLK [pin_net $write_value2 CLK]
join_pin $armed CLK [pin_net $conservative_seen CLK]
foreach flop [list $value3 $request $armed] { $flop setDoNotTouch 0 }
set value3_low [new_net write_value3_qn]
set request_low [new_net clear_request_qn]
set armed_low [new_net clear_armed_qn]
[$value3 findITerm QN] connect $value3_low
[$request findITerm QN] connect $request_low
[$armed findITerm QN] connect $armed_low

# write_value[3]: loaded with the data handshake, like bits 2:0
set hold3 [gate nor2 [centre $write_value2] write_value3_hold [dict create A $value3_low B $data_take]]
set next3 [gate ao22 [centre $write_value2] write_value3_next \
    [dict create A1 $wdata3_buffered A2 $data_take B1 $hold3 B2 $hold3]]
join_pin $value3 D $next3

# A write to word 1: write_now with write_word = 1 (the registers give the inverted bits)
set word_54 [gate nand2 $axi_side word_54 [dict create A $word_low(5) B $word_low(4)]]
set word_32 [gate nand2 $axi_side word_32 [dict create A $word_low(3) B $word_low(2)]]
set word_1 [gate nand2 $axi_side word_1 [dict create A $word_low(1) B $write_now]]
set word_high [gate nor2 $axi_side word_high [dict create A $word_54 B $word_32]]
set word_low1 [gate nor2 $axi_side word_low1 [dict create A $word_1 B $word_low(0)]]
set status_write_n [gate nand2 $axi_side status_write_n [dict create A $word_high B $word_low1]]

# The response answers OKAY: response_error's next state is held low on a write to STATUS.
set error_next [pin_net $response_error D]
set error_gated [gate ao22 [centre $response_error] response_error_okay \
    [dict create A1 $error_next A2 $status_write_n B1 $error_next B2 $status_write_n]]
join_pin $response_error D $error_gated

# clear_request, set for one axi_clk cycle by a write to STATUS with wstrb[0] high, cleared by the
# AXI reset
set status_clear [gate nor2 $axi_side status_clear [dict create A $status_write_n B [pin_net $write_enable QN]]]
set request_next [gate ao22 $axi_side clear_request_next \
    [dict create A1 $status_clear A2 [pin_net $axi_reset QN] B1 $status_clear B2 [pin_net $axi_reset QN]]]
join_pin $request D $request_next

# clear_armed holds the request's complement from the last clk edge, so the clear acts at the one
# clk edge where the request is high and was low before.
join_pin $armed D $request_low

# The clear of each sticky bit, and its feedback term: where the register's own value enters its
# next-state logic, that value is replaced by value & ~clear.
proc clear_term {register clear role} {
    set low [pin_net $register QN]
    set next_state [source_of [pin_net $register D]]
    set found {}
    set pending [list [list [$next_state getInst] 0]]
    while {[llength $pending] && ![llength $found]} {
        set pending [lassign $pending entry]
        lassign $entry inst depth
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            # the register's output, through buffers (inverted) or one inverter (true)
            set polarity ""
            if {$net eq $low} { set polarity low }
            set source [source_of $net]
            if {$polarity eq "" && $source ne "NULL" && [$source getInst] eq $register} { set polarity low }
            if {$polarity eq "" && $source ne "NULL" && [string match INV* [[[$source getInst] getMaster] getName]] &&
                [pin_net [$source getInst] A] eq $low} { set polarity high }
            if {$polarity ne ""} {
                lappend found $term $polarity
                break
            }
            if {$source ne "NULL" && $depth < 2 && ![string match SDF* [[[$source getInst] getMaster] getName]]} {
                lappend pending [list [$source getInst] [expr {$depth + 1}]]
            }
        }
    }
    if {![llength $found]} { error "no feedback term found for [$register getName]" }
    lassign $found term polarity
    set near [centre $register]
    set kept [gate nor2 $near ${role}_kept [dict create A $low B $clear]]
    if {$polarity eq "low"} {
        set kept [gate inv $near ${role}_kept_n [dict create A $kept]]
    }
    join_pin [$term getInst] [[$term getMTerm] getName] $kept
    puts "eco: [$register getName] feedback at [[$term getInst] getName]/[[$term getMTerm] getName] ($polarity)"
}

set clear_overflow [gate nor3 [centre $overflow_seen] clear_overflow \
    [dict create A $request_low B $armed_low C [pin_net $write_value2 QN]]]
set clear_conservative [gate nor3 [centre $conservative_seen] clear_conservative \
    [dict create A $request_low B $armed_low C $value3_low]]
clear_term $overflow_seen $clear_overflow overflow
clear_term $conservative_seen $clear_conservative conservative

# Scan: each used flop joins scan_en and goes into a chain on its own clock, between two flops of
# that chain, never at its end; then the chains are evened to lengths one flop apart at most
# (eco/scan_splice.tcl).
source [file join $root flow netlist.tcl]
source [file join $root eco scan_splice.tcl]
set spliced {}
set splices {}
scan_chains
puts "eco: chain lengths [join [scan_lengths] { }] in the base"
foreach flop [list $value3 $request $armed] { splice $flop }
set chain_lengths [even_chains]

# A base net that lost its last load (the inverter that fed conservative_seen's old feedback term)
# goes, and its driver's output is left open: the router refuses a net with no load (DRT-0222).
set emptied {}
dict for {name net} $touched {
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach term [$net getITerms] { $term disconnect }
    lappend emptied $name
    dict unset touched $name
    dict unset round_nets $name
    odb::dbNet_destroy $net
}
puts "eco: nets left without a load and removed: $emptied"
puts "eco: [llength $used] spares used, [dict size $touched] nets whose pins change"

# Route the change: the wires of every net whose pins changed go, and the incremental global route
# and the detailed router draw them again.
proc reroute_touched {} {
    dict for {name net} $::round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}
global_connect
reroute_touched

# Hold on the new paths at global route. Each endpoint below the floor and margin at FF gets the
# nearest spare delay cell ahead of its pin, then a spare buffer once the delay cells run out.
set ::clock_tree_built 1
read_constraints $root/constraints/dmm_flow.sdc
set eco(hold_floor) 2.0
set eco(setup_floor) 10.0
proc endpoint_pins {} {
    set pins {}
    foreach entry $::used {
        set inst [cell [lindex $entry 0]]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend pins [$inst getName]/D [$inst getName]/SI }
    }
    foreach name $::spliced { lappend pins $name/SI }
    foreach inst [list $::overflow_seen $::conservative_seen $::response_error] { lappend pins [$inst getName]/D }
    return [lsort -unique $pins]
}
proc pin_slack {pin corner kind} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} { set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]] }
    if {![llength $found]} { error "no pin $pin" }
    set paths [find_timing_paths -to $found -path_delay $kind -scenes $corner -group_path_count 1]
    if {![llength $paths]} { return inf }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Each endpoint short of its target gets the nearest spare delay cell ahead of its pin, or a spare
# buffer once the delay cells run out. Returns the number of endpoints short.
set delays 0
proc short_endpoints {label target} {
    set short {}
    foreach pin [endpoint_pins] {
        set hold [pin_slack $pin fast min]
        set setup [pin_slack $pin slow max]
        puts [format "eco %s: %-48s hold %7.1f ps at FF, setup %7.1f ps at SS" $label $pin $hold $setup]
        if {$hold < $target} { lappend short $pin }
    }
    return $short
}
proc delay_endpoints {pins} {
    set ::round_nets [dict create]
    global_route -start_incremental
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> name pin_name
        set inst [cell $name]
        set net [pin_net $inst $pin_name]
        if {[catch {set delay [take_spare delay [centre $inst] hold_$name/$pin_name]}]} {
            set delay [take_spare buf [centre $inst] hold_$name/$pin_name]
        }
        join_pin $delay A $net
        set delayed [new_net hold_[incr ::delays]]
        foreach term [$delay getITerms] {
            if {[$term isOutputSignal]} { $term connect $delayed }
        }
        join_pin $inst $pin_name $delayed
    }
    dict for {name net} $::round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}

# Before detailed routing the wires are placement estimates (a routed database loads no global
# routes for the estimator), so the target carries 10 ps over the floor for the estimate's error.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set short [short_endpoints "global route $round" [expr {$eco(hold_floor) + 10.0}]]
    if {![llength $short]} break
    delay_endpoints $short
}

# Detailed route, in a session of its own on this session's database (eco/route.tcl). The router
# can stop with DRT-1231 on a pin next to the change, and a router that stops has already dropped the
# wires that it read, so a retry in the same session draws the whole design again (run 022). Here
# the retry starts from this session's database, which still holds every wire, with only that
# cell's signal nets drawn again (never a net named as a clock or the scan enable), and each net so
# ripped is listed.
set retried {}
proc route_change {attempts} {
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set unrouted $::reports/eco_unrouted.odb
        write_db $unrouted
        set log $::reports/eco_route_$attempt.log
        set failed [catch {exec env DMM_INPUT=$unrouted DMM_OUTPUT=$::env(DMM_OUTPUT) DMM_DRC=$::reports/eco.drc.rpt \
            DMM_THREADS=$::env(DMM_THREADS) FLOW_HOME=$::env(FLOW_HOME) \
            openroad -no_init -exit -threads $::env(DMM_THREADS) [file join $::root eco route.tcl] >$log 2>@1} message]
        set file [open $log]
        set text [read $file]
        close $file
        puts $text
        if {!$failed} {
            if {![regexp {router violations (\d+)} $text -> violations] || $violations != 0} {
                error "eco route: the router left violations, see $log"
            }
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} { error "eco route: $message, see $log" }
        set inst [cell [string map {\\ {}} [regsub {/[^/]+$} $pin {}]]]
        global_route -start_incremental
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[string match *clk* [$net getName]] || [string match *scan_en* [$net getName]]} continue
            puts "eco: attempt $attempt stopped on $pin, net [$net getName] drawn again"
            lappend ::retried [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
    }
    error "the change did not route in $attempts attempts"
}
proc route_and_extract {} {
    route_change 3
    exec env DMM_INPUT=$::env(DMM_OUTPUT) DMM_SPEF=$::reports/eco.spef DMM_THREADS=$::env(DMM_THREADS) FLOW_HOME=$::env(FLOW_HOME) \
        openroad -no_init -exit -threads $::env(DMM_THREADS) [file join $::root flow extract.tcl] >@ stdout 2>@ stderr
    foreach corner [dict keys $::corners] { read_spef -corner $corner $::reports/eco.spef }
}

# Routed, and repaired again on the extraction to the floor and 1 ps, twice at most
route_and_extract
for {set round 1} {$round <= 2} {incr round} {
    set short [short_endpoints "routed $round" [expr {$eco(hold_floor) + 1.0}]]
    if {![llength $short]} break
    delay_endpoints $short
    route_and_extract
}

# record: the spares used, the base nets touched
set record [open $reports/eco_spares.txt w]
puts $record "spare\tcell\trole\tdistance_um"
foreach entry $used { puts $record [join $entry \t] }
close $record
set record [open $reports/eco_nets.txt w]
dict for {name net} $touched {
    puts $record [expr {[string match eco_* $name] ? "new\t$name" : "base\t$name"}]
}
foreach name $emptied { puts $record "removed\t$name" }
foreach name [lsort -unique $retried] { puts $record "retry\t$name" }
close $record
set record [open $reports/eco_chains.txt w]
puts $record "# scan chain lengths after the change, chain 0 first"
puts $record [join $chain_lengths \t]
puts $record "# spliced\tchain\tahead_of\tdistance_um"
foreach entry $splices { puts $record "spliced\t[join $entry \t]" }
puts $record "# moved\tfrom_chain\tto_chain\tahead_of\tnew_hops_um"
foreach entry $moves { puts $record "moved\t[join $entry \t]" }
close $record
puts "eco: [llength $used] spares used, [llength [lsearch -all -inline -not [dict keys $touched] eco_*]] base nets touched"
short_endpoints routed [expr {$eco(hold_floor) + 1.0}]
report_slack_summary eco
