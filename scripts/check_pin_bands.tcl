# Pin edges and the shared height band of the request and response buses
set band_tolerance 0.1
set centre_tolerance 0.05

read_db $env(DMM_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# For the bad-input run, one response pin moves 50 um up the east edge.
if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "resp_pin_up"} {
    set box [[lindex [[$block findBTerm resp_valid] getBPins] 0] getBBox]
    place_pin -pin_name resp_valid -layer M4 -force_to_die_boundary \
        -location [list [um [$box xCenter]] [expr {[um [$box yCenter]] + 50}]] -pin_size [list [um [$box dx]] [um [$box dy]]]
}

set failures 0
proc verdict {name ok figure} {
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} { incr ::failures }
}

# edge and extent of every signal pin
set groups {req {} resp {} south {}}
set edges {west {} east {} south {} north {} none {}}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        dict lappend edges none $name
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge none
    }
    dict lappend edges $edge $name
    set group [expr {[string match req_* $name] ? "req" : [string match resp_* $name] ? "resp" : "south"}]
    dict lappend groups $group [list $name $edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_edge {group edge} {
    set wrong [lsearch -all -inline -not -index 1 [dict get $::groups $group] $edge]
    verdict ${group}_edge [expr {[llength [dict get $::groups $group]] > 0 && [llength $wrong] == 0}] \
        "[llength [dict get $::groups $group]] pins, [llength $wrong] off the $edge edge[expr {[llength $wrong] ? ", first [lindex $wrong 0 0] on [lindex $wrong 0 1]" : ""}]"
}
on_edge req west
on_edge resp east
on_edge south south
verdict north_edge [expr {[llength [dict get $edges north]] == 0}] "[llength [dict get $edges north]] pins"
verdict placed [expr {[llength [dict get $edges none]] == 0}] "[llength [dict get $edges none]] pins on no edge"

# one band for both buses
proc extent {group low high} {
    set lows [lmap pin [dict get $::groups $group] { lindex $pin $low }]
    set highs [lmap pin [dict get $::groups $group] { lindex $pin $high }]
    list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}
lassign [extent req 3 5] west_low west_high
lassign [extent resp 3 5] east_low east_high
set tolerance [expr {round($band_tolerance * $dbu)}]
verdict band_match [expr {abs($west_low - $east_low) <= $tolerance && abs($west_high - $east_high) <= $tolerance}] \
    [format "west %.3f to %.3f um, east %.3f to %.3f um (tolerance %.2f um)" \
        [um $west_low] [um $west_high] [um $east_low] [um $east_high] $band_tolerance]
set band_low [expr {max($west_low, $east_low)}]
set band_high [expr {min($west_high, $east_high)}]
foreach group {req resp} {
    lassign [extent $group 3 5] low high
    verdict ${group}_in_band [expr {$low >= $band_low - $tolerance && $high <= $band_high + $tolerance}] \
        [format "%.3f to %.3f um in the common band %.3f to %.3f um" [um $low] [um $high] [um $band_low] [um $band_high]]
}

# clocks, resets, scan and AXI grouped at the south centre
lassign [extent south 2 4] south_low south_high
set offset [expr {($south_low + $south_high) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
verdict south_centre [expr {abs($offset) <= $centre_tolerance * [$die dx]}] \
    [format "%.3f to %.3f um, centre %+.3f um from the die's (tolerance %.1f um)" \
        [um $south_low] [um $south_high] [um $offset] [expr {$centre_tolerance * [um [$die dx]]}]]

if {$failures} {
    puts "check_pin_bands: $failures failed"
    exit 1
}
puts "check_pin_bands: all passed"
