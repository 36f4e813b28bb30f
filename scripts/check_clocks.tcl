# Clock insertion delay and skew at the slow corner, from the register clock pins
set insertion_limit 350.0
set skew_limit 80.0
set balance_limit 20.0

source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage $env(DMM_DATABASE)

# For the bad-input run, eight buffers go ahead of the axi_clk tree at its port.
if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "late_axi_clk"} {
    set block [ord::get_db_block]
    lassign [[$block findBTerm axi_clk] getFirstPinLocation] found x y
    set dbu [$block getDbUnitsPerMicron]
    for {set i 0} {$i < 8} {incr i} {
        insert_buffer -net [[[$block findBTerm axi_clk] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name axi_clk_late_$i
    }
}

# For the second bad-input run, twenty buffers go ahead of one SRAM's clock pin.
if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "late_sram"} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set sram $inst; break }
    }
    set term [$sram findITerm clk]
    for {set i 0} {$i < 20} {incr i} {
        set net [$term getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] sram_late_$i]
        set branch [odb::dbNet_create $block sram_late_$i]
        $term disconnect
        $term connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation {*}[lrange [$term getAvgXY] 1 2]
        $buffer setPlacementStatus PLACED
    }
}

# The clock tree is estimated on M5, as the flow builds it.
read_sdc $root/constraints/dmm_flow.sdc
set_propagated_clock [all_clocks]
if {[info exists env(DMM_SPEF)] && $env(DMM_SPEF) ne ""} {
    read_spef $env(DMM_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set failures 0
proc verdict {name ok figure} {
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} { incr ::failures }
}

# late rising arrival at each flop and latch, SRAMs left out
foreach clock {clk axi_clk} {
    set latencies {}
    set unknown 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unknown
        } else {
            lappend latencies $arrival
        }
    }
    set count [llength $latencies]
    if {$count == 0 || $unknown} {
        verdict ${clock}_insertion 0 "$count registers timed, $unknown without an arrival"
        set mean($clock) ""
        continue
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean($clock) [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    verdict ${clock}_insertion [expr {$most <= $insertion_limit}] \
        [format "min %.1f mean %.1f max %.1f ps over %d registers (limit %.0f ps)" $least $mean($clock) $most $count $insertion_limit]
    verdict ${clock}_skew [expr {$most - $least <= $skew_limit}] \
        [format "%.1f ps (limit %.0f ps)" [expr {$most - $least}] $skew_limit]
}

# The SRAM clock pins hang on the clk register tree, a little ahead of the registers; the insertion
# limit holds for them too.
set macro_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend macro_arrivals inf
    } else {
        lappend macro_arrivals $arrival
    }
}
if {[llength $macro_arrivals]} {
    set most [tcl::mathfunc::max {*}$macro_arrivals]
    verdict clk_sram_insertion [expr {$most <= $insertion_limit}] \
        [format "min %.1f max %.1f ps over %d SRAM clock pins (limit %.0f ps)" \
             [tcl::mathfunc::min {*}$macro_arrivals] $most [llength $macro_arrivals] $insertion_limit]
} else {
    verdict clk_sram_insertion 0 "no SRAM clock pin is timed on clk"
}

if {$mean(clk) ne "" && $mean(axi_clk) ne ""} {
    set difference [expr {$mean(clk) - $mean(axi_clk)}]
    verdict root_balance [expr {abs($difference) <= $balance_limit}] \
        [format "clk mean %+.1f ps from axi_clk's (limit %.0f ps)" $difference $balance_limit]
} else {
    verdict root_balance 0 "no mean latency for one of the clocks"
}

if {$failures} {
    puts "check_clocks: $failures failed"
    exit 1
}
puts "check_clocks: all passed"
