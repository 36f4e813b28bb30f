# Delay cells sized from each hold path, next to the capturing pins

# need of each endpoint under the margin at the fast corner
# Path ends are read out at once, because any later timing query invalidates them.
set mean_arrival {}
foreach clock [all_clocks] { dict set mean_arrival [get_name $clock] [mean_clock_arrival [get_name $clock] fast] }
set hold_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $repair(hold_margin) -sort_by_slack]
set hold_need {}
foreach path_end $hold_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    # output ports are left to repair_timing
    if {[$end is_top_level_port]} continue
    set clock [get_name [$path_end target_clk]]
    # The clock term is the capture clock after the launch, as OpenSTA's skew counts it (with the hold
    # uncertainty), and for a port the capture clock after the mean arrival that its budget starts at.
    if {[$start is_top_level_port]} {
        set class "port input"
        set skew [expr {[$path_end target_clk_delay] * 1e12 - [dict get $mean_arrival $clock]}]
    } else {
        set skew [expr {-[$path_end clk_skew] * 1e12}]
        set master [[sta::sta_to_db_inst [$end instance]] getMaster]
        if {[$master isBlock]} {
            set class "SRAM input"
        } elseif {[$end port_name] eq "SI"} {
            set class "scan hop"
        } else {
            set class "register pair"
        }
    }
    dict set hold_need [get_full_name $end] [list $class [expr {[$path_end slack] * 1e12}] \
        $skew [expr {[$path_end margin] * 1e12}] $end]
}
unset hold_ends

# make-up of the need by class
set classes {}
dict for {pin figures} $hold_need {
    lassign $figures class slack skew library_hold
    dict lappend classes $class [list $slack $skew $library_hold]
}
dict for {class rows} $classes {
    set count [llength $rows]
    set slacks [lmap row $rows { lindex $row 0 }]
    set skews [lmap row $rows { lindex $row 1 }]
    set holds [lmap row $rows { lindex $row 2 }]
    puts [format "hold need %-14s %5d endpoints  worst slack %6.1f ps  clock term %5.1f to %5.1f, mean %5.1f ps  library hold mean %5.1f ps" \
        $class $count [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
        [expr {[tcl::mathop::+ {*}$skews] / $count}] [expr {[tcl::mathop::+ {*}$holds] / $count}]]
}

# one delay cell for the short loads of each net, placed at their centre
proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "hold_cells: no location for [get_full_name $pin]" }
    return [list $x $y]
}

unset_dont_use $repair(delay_cells)
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set groups {}
dict for {name figures} $hold_need {
    set pin [lindex $figures 4]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set serial 0
set delay_cells {}
dict for {net loads} $groups {
    set x 0.0
    set y 0.0
    foreach load $loads {
        lassign [pin_location $load] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $loads] / $microns}] [expr {$y / [llength $loads] / $microns}]]
    set before [tcl::mathfunc::min {*}[lmap load $loads { get_property $load slack_max }]]
    set options [list -buffer_cell [lindex $repair(delay_cells) 0] -load_pins $loads -location $location -buffer_name hold_delay]
    if {[llength $loads] > 1} { lappend options -net [get_nets -of_objects [lindex $loads 0]] }
    set inst [insert_buffer {*}$options]
    incr serial
    dict set delay_cells [get_name $inst] [dict create inst $inst loads $loads size 0 setup_before $before settled 0]
}
estimate_parasitics -placement
puts "hold cells: $serial delay cells placed for [dict size $hold_need] endpoints"

# Each cell starts as the shortest and grows one size a round while hold is under the margin. A cell
# that takes setup under its margin goes one size back and stays there. Sizes change a round at a
# time, so that one timing update serves the whole round.
set last_size [expr {[llength $repair(delay_cells)] - 1}]
for {set round 1} {$round <= 2 * [llength $repair(delay_cells)]} {incr round} {
    set changes {}
    set removed {}
    dict for {name cell} $delay_cells {
        if {[dict get $cell settled]} continue
        set loads [dict get $cell loads]
        set hold [tcl::mathfunc::min {*}[lmap load $loads { get_property $load slack_min }]]
        set setup [tcl::mathfunc::min {*}[lmap load $loads { get_property $load slack_max }]]
        set floor [expr {min($repair(setup_margin), [dict get $cell setup_before])}]
        set size [dict get $cell size]
        if {$setup < $floor} {
            # the shortest cell already costs setup, so the path goes to repair_timing
            if {$size == 0} {
                lappend removed $name
            } else {
                dict set changes $name [expr {$size - 1}]
                dict set delay_cells $name settled 1
            }
        } elseif {$hold < $repair(hold_margin) && $size < $last_size} {
            dict set changes $name [expr {$size + 1}]
        } else {
            dict set delay_cells $name settled 1
        }
    }
    if {![dict size $changes] && ![llength $removed]} break
    dict for {name size} $changes {
        replace_cell [dict get $delay_cells $name inst] [lindex $repair(delay_cells) $size]
        dict set delay_cells $name size $size
    }
    if {[llength $removed]} {
        # remove_buffers stops on parasitics that the resizing left stale
        estimate_parasitics -placement
        remove_buffers {*}[lmap name $removed { dict get $delay_cells $name inst }]
        foreach name $removed { dict unset delay_cells $name }
    }
    puts "hold cells: round $round, [dict size $changes] resized, [llength $removed] taken out for setup"
}
# A delay cell drives weakly. One that leaves its net over the slew or capacitance limit (a scan
# enable branch, for one) goes, and repair_timing buffers those paths.
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set weak {}
foreach {line name} [regexp -all -inline -line {^(hold_delay[0-9]+)/Y\s} $report] {
    if {[dict exists $delay_cells $name]} { dict set weak $name [dict get $delay_cells $name inst] }
}
if {[dict size $weak]} {
    remove_buffers {*}[dict values $weak]
    foreach name [dict keys $weak] { dict unset delay_cells $name }
}
puts "hold cells: [dict size $weak] taken out for slew or capacitance"
set_dont_use $backend_dont_use
estimate_parasitics -placement

set sizes {}
dict for {name cell} $delay_cells { dict incr sizes [lindex $repair(delay_cells) [dict get $cell size]] }
puts "hold cells: inserted [dict size $delay_cells] delay cells ([join [lmap {master count} $sizes { string cat "$master " $count }] {, }])"
