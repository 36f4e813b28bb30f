# Holds the placed design and the flow settings to the floorplan and scan targets
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/netlist.tcl

# targets of the specification
set target_utilization 0.56
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.005
set target_chains 8
regexp {top_layer\s*=\s*"([^"]+)"} [read [open $root/signoff/dmm.limits.toml]] -> target_top_layer

set failures 0
proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {double($value) / $::dbu} }

# settings
verdict settings [expr {$floorplan(utilization) == $target_utilization && $floorplan(aspect) == $target_aspect &&
    $scan(chains) == $target_chains && $route(top_layer) eq $target_top_layer &&
    [lindex [split $route(signal_layers) -] end] eq $target_top_layer && [lindex [split $route(clock_layers) -] end] eq $target_top_layer}] \
    "utilization $floorplan(utilization), aspect $floorplan(aspect), $scan(chains) chains, signals $route(signal_layers), clocks $route(clock_layers)"

# utilization when the outline was drawn
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(DMM_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.3f of the core at the floorplan" $utilization]

# the placed design from here on
read_db $::env(DMM_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# Halos: no row inside one, and once the cells are legal (every one on a site), no cell either.
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set channel [expr {round($floorplan(bank_channel) * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } elseif {[$inst isPlaced]} { lappend cells $inst }
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
set keepouts {}
foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [$macro getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach cell $cells {
    lassign [$cell getLocation] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} { set legal 0; break }
}
set intruders {}
foreach {name keepout} $keepouts {
    foreach row [$block getRows] {
        if {[overlaps [box [$row getBBox]] $keepout]} { lappend intruders "row [$row getName] at $name" }
    }
    if {!$legal} continue
    foreach cell $cells {
        if {[overlaps [box [$cell getBBox]] $keepout]} { lappend intruders "[$cell getName] at $name" }
    }
}
verdict halos [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? \
    "[llength $intruders] rows or cells inside a halo, first [lindex $intruders 0]" : \
    "[llength $macros] macros, $floorplan(macro_halo) um, [expr {$legal ? {rows and cells} : {rows (cells not legal yet)}}]"}]

# Pins face the core: each macro's pin edge looks into a strip of the channel width that lies inside
# the core, holds no macro, and is faced by no other macro's pins.
proc pin_edge {macro} {
    set xs {}
    foreach term [$macro getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [box [$term getBBox]] x0 y0 x1 y1
        lappend xs [expr {($x0 + $x1) / 2}]
    }
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    expr {abs($mean - $x0) < abs($mean - $x1) ? "west" : "east"}
}
set strips {}
set faults {}
foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set side [pin_edge $macro]
    set strip [expr {$side eq "west" ? [list [expr {$x0 - $channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $channel}] $y1]}]
    set name [$macro getName]
    if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} { lappend faults "$name faces the edge" }
    foreach other $macros {
        if {$other ne $macro && [overlaps $strip [box [$other getBBox]]]} { lappend faults "$name faces [$other getName]" }
    }
    foreach {other other_strip} $strips {
        if {[overlaps $strip $other_strip]} { lappend faults "$name and $other share a channel" }
    }
    lappend strips $name $strip
    set master [[$macro getMaster] getName]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$master eq "fakeram7_64x256"} {
        set expected [expr {$x1 < $centre ? "MY" : "R0"}]
    } else {
        set expected R0
    }
    if {[$macro getOrient] ne $expected} { lappend faults "$name is [$macro getOrient], not $expected" }
}
verdict macro_orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "every macro's pins face the core"}]

# pin sides, and one band for request and response
proc pin_centre {term} {
    set pin [lindex [$term getBPins] 0]
    lassign [box [$pin getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1
}
set sides {west {} east {} south {} north {}}
set misplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    lassign [pin_centre $term] x y x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
        set side west
    } elseif {$x1 == [$die xMax]} {
        set side east
    } elseif {$y0 == [$die yMin]} {
        set side south
    } elseif {$y1 == [$die yMax]} {
        set side north
    } else {
        set side none
    }
    set expected [expr {[string match req_* $name] ? "west" : [string match resp_* $name] ? "east" : "south"}]
    if {$side ne $expected} { lappend misplaced "$name on $side" }
    if {$side ne "none"} { dict lappend sides $side [list $name $x $y] }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : \
        "west [llength [dict get $sides west]], east [llength [dict get $sides east]], south [llength [dict get $sides south]]"}]
verdict north_edge [expr {[llength [dict get $sides north]] == 0}] "[llength [dict get $sides north]] pins on the north edge"

proc span {pins index} {
    set values [lmap pin $pins { lindex $pin $index }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
lassign [span [dict get $sides west] 2] west_low west_high
lassign [span [dict get $sides east] 2] east_low east_high
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_ok [expr {$west_low == $east_low && $west_high == $east_high &&
    $west_high - $west_low <= round($floorplan(band_height) * $dbu) &&
    abs(($west_low + $west_high) / 2 - $middle) <= round($floorplan(band_height) * $dbu / 10)}]
verdict pin_band $band_ok [format "west %.3f to %.3f um, east %.3f to %.3f um, core middle %.3f um" \
    [um $west_low] [um $west_high] [um $east_low] [um $east_high] [um $middle]]

lassign [span [dict get $sides south] 1] south_low south_high
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
verdict south_group [expr {abs(($south_low + $south_high) / 2 - $centre) <= [$die dx] / 20 && $south_high - $south_low <= [$die dx] / 3}] \
    [format "%.2f to %.2f um, die centre %.2f um" [um $south_low] [um $south_high] [um $centre]]

# Scan chains, traced from each scan input through the buffers that repair adds. Every scan flop
# must be in exactly one chain, and a chain may change clock only through a lockup latch.
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port $term] }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Unused flops of the spare rule, named spare_NN_flop_N and clocked from a spare tie net, stay out
# of the count. A spare on a clock counts like any other scan flop, so it must be in a chain.
proc unused_spare {inst} {
    if {![regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![regexp {^spare_[0-9]+_tie_lo$} [$net getName]]} { return 0 }
    lassign [driver $net] kind term
    expr {$kind eq "cell" && [string match TIE* [[[$term getInst] getMaster] getName]]}
}
set flops 0
set unused_spares 0
set used_spares {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[unused_spare $inst]} {
        incr unused_spares
        continue
    }
    incr flops
    if {[string match spare_* [$inst getName]]} { lappend used_spares [$inst getName] }
}
set lengths {}
set chain_faults {}
set visited [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} { lappend chain_faults "no scan_in\[$chain\]"; continue }
    set net [$term getNet]
    set length 0
    set clock ""
    set latched 0
    set last ""
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} { lappend chain_faults "chain $chain forks or stops after $length flops"; break }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on [$object getName]" }
            if {$last ne "" && [samples_port $last]} { lappend chain_faults "chain $chain ends on [$last getName], which samples a port" }
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict exists $visited $object]} { lappend chain_faults "[$object getName] is in two chains"; break }
        dict set visited $object $chain
        if {[unused_spare $object]} { lappend chain_faults "chain $chain runs through the unused spare [$object getName]" }
        set flop_clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock ne "" && $flop_clock ne $clock && !$latched} { lappend chain_faults "chain $chain changes clock at [$object getName] without a lockup latch" }
        set clock $flop_clock
        set latched 0
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $chain stops at [$object getName]"; break }
    }
    lappend lengths $length
}
set equal [expr {[llength $lengths] == $target_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
set complete [expr {[dict size $visited] == $flops}]
set spare_note "$unused_spares unused spares left out[expr {[llength $used_spares] ? ", [llength $used_spares] spares counted ([join [lrange $used_spares 0 2] {, }])" : ""}]"
verdict scan_chains [expr {$equal && $complete && [llength $chain_faults] == 0}] \
    "lengths [join $lengths /], [dict size $visited] of $flops scan flops, $spare_note[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 2] {; }]" : ""}]"

# routing layers: nothing of a signal above the top layer
set top [[[ord::get_db] getTech] findLayer $target_top_layer]
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} { lappend high [$term getName] }
        }
    }
}
# A routed net's wire is read through the decoder, since dbWire has no list of its shapes.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} { lappend high [$net getName]; break }
    }
}
verdict routing_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "[llength $high] signals above $target_top_layer, first [lindex $high 0]" : "signals on $route(signal_layers), top $target_top_layer"}]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
