# Workload power at TT of the clock cells, registers and other cells of a placed or repaired database
#
# The activity comes from a sign-off run's activity file for the registers and ports. Every clock
# buffer is given the activity of the port or clock gate at the root of its branch, because the
# timer does not carry a clock's activity through the buffers that the tree stage adds.
foreach name {DMM_DATABASE DMM_ACTIVITY DMM_OUTPUT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "clock_power: $name is not set" }
}
foreach name {DMM_DATABASE DMM_ACTIVITY} {
    if {![file isfile $env($name)]} { error "clock_power: $name: no file at $env($name)" }
}

set ::corners {typical TT}
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
load_stage $env(DMM_DATABASE)
read_constraints $root/constraints/dmm_flow.sdc
set_clock_wire_model
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $env(DMM_ACTIVITY)
set block [ord::get_db_block]

set clock_prefixes {clkbuf|clkload|delaybuf|leaf_balance|sram_clock|clk_balance|axi_clk_balance}

proc clock_cell_kind {inst} {
    if {![regexp "^($::clock_prefixes)" [$inst getName] match kind]} { return "" }
    return $kind
}

# activity of a branch root, down through the clock buffers
proc spread_activity {net activity} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        if {[clock_cell_kind $inst] eq ""} continue
        foreach pin_term [$inst getITerms] {
            if {[$pin_term getNet] eq "NULL" || [$pin_term isInputSignal] == 0 && [$pin_term isOutputSignal] == 0} continue
            set pin [get_pins -quiet [$inst getName]/[[$pin_term getMTerm] getName]]
            if {$pin ne ""} { sta::set_power_pin_activity $pin {*}$activity }
            if {[[$pin_term getMTerm] getIoType] eq "OUTPUT"} { spread_activity [$pin_term getNet] $activity }
        }
    }
}

foreach port {clk axi_clk} {
    spread_activity [[$block findBTerm $port] getNet] [lrange [get_property [get_ports $port] activity] 0 1]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set activity [lrange [get_property [get_pins [$inst getName]/GCLK] activity] 0 1]
    spread_activity [[$inst findITerm GCLK] getNet] $activity
}

# Cells of the spare rule whose inputs are all still on a spare tie net. A tied flop clocks nothing,
# so it is kept apart from the registers.
proc unused_spare {inst} {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} { return 0 }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![regexp {^spare_[0-9]+_tie_lo$} [$net getName]]} { return 0 }
    }
    return 1
}

# one row an instance: name, kind, cell, internal, switching, leakage and total power in W
set output [open $env(DMM_OUTPUT) w]
set totals {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [clock_cell_kind $inst]
    if {$kind eq "clkbuf"} {
        set kind tree
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]]} { set kind leaf; break }
        }
    } elseif {$kind ne ""} {
        # named by the stage that made it
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {[unused_spare $inst]} {
        set kind spare
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind register
    } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
    } else {
        set kind other
    }
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} continue
    set figures [sta::instance_power $sta_inst [sta::cmd_scene]]
    puts $output [join [list $name $kind $master {*}$figures] \t]
    set key [expr {[regexp {^(gate|register|sram|spare|other)$} $kind] ? $kind : "$kind $master"}]
    dict lappend totals $key [lindex $figures 3]
}
close $output

# summary by kind and cell
set clock_total 0.0
set cells_total 0.0
foreach key [lsort [dict keys $totals]] {
    set values [dict get $totals $key]
    set sum [expr {[tcl::mathop::+ {*}$values] * 1e3}]
    puts [format "clock_power: %-40s %6d cells %8.3f mW" $key [llength $values] $sum]
    if {![regexp {^(register|sram|spare|other)$} [lindex $key 0]]} { set clock_total [expr {$clock_total + $sum}] }
    if {[lindex $key 0] ne "sram"} { set cells_total [expr {$cells_total + $sum}] }
}
puts [format "clock_power: clock cells %.3f mW, standard cells %.3f mW" $clock_total $cells_total]
