# Liberty models against flat timing of the routed database at SS, TT and FF, port arcs and clock-tree arcs
set limit 10.0
set corner_names {SS slow TT typical FF fast}

set root [file normalize [file join [file dirname [info script]] ..]]
set views [file normalize $env(DMM_VIEWS)]
set work [file normalize $env(DMM_WORK)]

# Arrivals at every output and required times at every input, for each clock edge, in ps. The
# required time at an input carries the setup or hold of its worst path and nothing of the input
# delay or its reference pin, so both views compare on it directly. Setup is kept negated so
# that in every kind a larger figure is the harder one, except the earliest output arrival.
proc measure_arcs {file} {
    set out [open $file w]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    sta::find_requireds
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [sta::port_direction $port]
        set pin [sta::get_port_pin $port]
        if {$direction in {power ground}} continue
        if {[sta::is_clock_src $pin]} { set direction clock }
        puts $out [list port $name $direction]
        if {$direction ni {input output}} continue

        # A port held by case analysis or joined to nothing keeps a required time of zero.
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {$other ne $pin && ($direction eq "output" || [$other is_load])} { incr loads }
        }
        $connected finish
        if {!$loads} continue

        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} continue
                    set edge $clock/[expr {$mark eq "^" ? "rise" : "fall"}]
                    if {$direction eq "output"} {
                        set kind out_$side
                        set value [expr {[$path arrival] * 1e12}]
                    } elseif {$side eq "max"} {
                        set kind setup
                        set value [expr {-[$path required] * 1e12}]
                    } else {
                        set kind hold
                        set value [expr {[$path required] * 1e12}]
                    }
                    if {abs($value) > 1e6} continue
                    set key [list $kind $edge $rf]
                    if {![info exists found($key)] || ($kind eq "out_min" ? $value < $found($key) : $value > $found($key))} {
                        set found($key) $value
                    }
                }
                $paths finish
            }
        }
        foreach key [lsort [array names found]] {
            puts $out [list arc $name {*}$key [format %.3f $found($key)]]
        }
        array unset found
    }
    close $out
}

proc read_arcs {file} {
    set arcs {}
    set ports {}
    set trees {}
    set drivers {}
    set insertions {}
    set source [open $file]
    foreach line [split [read $source] \n] {
        switch -- [lindex $line 0] {
            port { dict set ports [lindex $line 1] [lindex $line 2] }
            arc { dict set arcs [lrange $line 1 4] [lindex $line 5] }
            tree { dict set trees [lrange $line 1 end-1] [lindex $line end] }
            driver { dict set drivers [lindex $line 1] [lindex $line 2] [lindex $line 3] }
            insertion { lappend insertions [lrange $line 1 end] }
        }
    }
    close $source
    return [list $ports $arcs $trees $drivers $insertions]
}

# Arrivals at each load of each clock pin, the midpoint of early and late and the late one, by
# pin, edge and load, in seconds.
proc clock_load_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals {}
    foreach clock [all_clocks] {
        set clock [sta::get_name $clock]
        set port [lindex [[sta::find_clock $clock] sources] 0]
        if {$port eq "" || ![$port is_top_level_port]} continue
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set connected [$port connected_pin_iterator]
            while {[$connected has_next]} {
                set load [$connected next]
                if {![$load is_load] || [$load is_top_level_port]} continue
                set vertex [lindex [$load vertices] 0]
                set found [::clock_arrival::at_vertex $vertex $rf 1]
                if {![dict exists $found $clock]} continue
                set late {}
                dict for {key time} [::clock_arrival::edges $vertex $rf max] {
                    if {[lindex $key 0] eq $clock && [lindex $key 2] eq $rf} { lappend late $time }
                }
                if {![llength $late]} continue
                dict set arrivals $name $rf [get_full_name $load] \
                    [list [lindex [dict values [dict get $found $clock]] 0] [tcl::mathfunc::min {*}$late]]
            }
            $connected finish
        }
    }
    return $arrivals
}

# Clock insertion as the models define it: from the clock pin to every register that sign-off
# times, at the midpoint of the early and late arrival (sign-off's own measure, which takes the 5%
# derate back out), less the port driver's own delay: the shift that the driver gives the pin's
# nearest load against a session without port drivers (bare), so that the wire from the pin to
# that load stays in. The late figures keep the derate and serve the integration notes only.
proc measure_trees {file bare} {
    set out [open $file a]
    set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict size $sinks]} { error "no register has a clock arrival" }
    set loads [clock_load_arrivals]
    foreach clock [lsort [dict keys $sinks]] {
        set port [lindex [[sta::find_clock $clock] sources] 0]
        if {$port eq "" || ![$port is_top_level_port]} { error "$clock has no clock pin" }
        set name [get_full_name $port]
        foreach rf {rise fall} {
            if {![dict exists $loads $name $rf]} { error "no $rf arrival at the loads of $name" }
            # the nearest load, early-late midpoint and late apart
            set nearest ""
            set late_nearest ""
            dict for {load times} [dict get $loads $name $rf] {
                lassign $times mid late
                if {$nearest eq "" || $mid < [lindex $nearest 1]} { set nearest [list $load $mid] }
                if {$late_nearest eq "" || $late < [lindex $late_nearest 1]} { set late_nearest [list $load $late] }
            }
            foreach {load_pin index} [list [lindex $nearest 0] 0 [lindex $late_nearest 0] 1] {
                if {![dict exists $bare $name $rf $load_pin]} { error "no $rf arrival at $load_pin without the driver" }
            }
            set driver [expr {[lindex $nearest 1] - [lindex [dict get $bare $name $rf [lindex $nearest 0]] 0]}]
            set late_driver [expr {[lindex $late_nearest 1] - [lindex [dict get $bare $name $rf [lindex $late_nearest 0]] 1]}]

            set nominal {}
            set late {}
            foreach pin [dict keys [dict get $sinks $clock]] {
                set vertex [lindex [$pin vertices] 0]
                set found [::clock_arrival::at_vertex $vertex $rf 1]
                if {![dict exists $found $clock]} continue
                lappend nominal [expr {([lindex [dict values [dict get $found $clock]] 0] - $driver) * 1e12}]
                dict for {key time} [::clock_arrival::edges $vertex $rf max] {
                    if {[lindex $key 0] eq $clock && [lindex $key 2] eq $rf} { lappend late [expr {($time - $late_driver) * 1e12}] }
                }
            }
            if {![llength $nominal] || [llength $late] != [llength $nominal]} { error "$clock $rf: registers without an arrival" }
            set nominal [lsort -real $nominal]
            set late [lsort -real $late]
            puts $out [list driver $name $rf [format %.3f [expr {$driver * 1e12}]]]
            puts $out [list tree $name min_clock_tree_path $rf [format %.3f [lindex $nominal 0]]]
            puts $out [list tree $name max_clock_tree_path $rf [format %.3f [lindex $nominal end]]]
            puts $out [list insertion $name $rf [llength $nominal] [format %.1f [expr {$driver * 1e12}]] \
                           [format %.1f [lindex $nominal 0]] [format %.1f [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]] \
                           [format %.1f [lindex $nominal end]] [format %.1f [expr {$late_driver * 1e12}]] \
                           [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] [format %.1f [lindex $late end]]]
        }
    }
    close $out
}

# Clock-tree arcs of a Liberty model as it stands: pin, type, edge, value. An arc of another sense
# than positive_unate keeps it in its type, so that it shows up as one the flat timing lacks.
proc read_trees {file library out} {
    set source [open $file]
    set pin ""
    set type ""
    set sense ""
    set table ""
    set count 0
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*bus\(} $line]} { set pin "" }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing\(\) \{} $line]} {
            set sense ""
            set type ""
        }
        regexp {^\s*timing_sense : (\w+);} $line -> sense
        regexp {^\s*timing_type : (\w+);} $line -> type
        regexp {^\s*(\w+)\(\w+\) \{} $line -> table
        if {![string match *_clock_tree_path $type] || ![regexp {^\s*values\("([^"]+)"\);} $line -> value]} continue
        if {![regexp {^cell_(rise|fall)$} $table -> rf]} { error "$file: clock-tree table $table on $pin" }
        set kind [expr {$sense eq "positive_unate" ? $type : "$type/$sense"}]
        puts $out [list tree $pin $kind $rf $library $value]
        incr count
    }
    close $source
    return $count
}

# A copy of a model whose clock-tree arcs take the driver's delay back in, by pin and edge.
proc trees_with_driver {file copy drivers} {
    set source [open $file]
    set text [read $source]
    close $source
    set lines {}
    set pin ""
    set type ""
    set table ""
    set changed 0
    foreach line [split $text \n] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing\(\) \{} $line]} { set type "" }
        regexp {^\s*timing_type : (\w+);} $line -> type
        regexp {^\s*(\w+)\(\w+\) \{} $line -> table
        if {[string match *_clock_tree_path $type] && [regexp {^cell_(rise|fall)$} $table -> rf]
            && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value] && [dict exists $drivers $pin $rf]} {
            set line [format {%svalues("%.5f");} $indent [expr {$value + [dict get $drivers $pin $rf]}]]
            incr changed
        }
        lappend lines $line
    }
    set target [open $copy w]
    puts -nonewline $target [join $lines \n]
    close $target
    return $changed
}

# flat session of one corner
if {[info exists env(DMM_MODEL_ROLE)] && $env(DMM_MODEL_ROLE) eq "flat"} {
    set corner $env(DMM_CORNER)
    set ::corners [list [dict get $corner_names $corner] $corner]
    source $root/flow/backend_setup.tcl
    load_stage $env(DMM_DATABASE)
    read_spef -corner [dict get $corner_names $corner] $views/dmm_top.spef
    set ::clock_tree_built 1
    read_constraints $root/constraints/dmm_func.sdc
    set_propagated_clock [all_clocks]

    # one-instance wrapper with the same ports
    set buses {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set index ""
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        dict lappend buses $name [list $index [string tolower [$term getIoType]]]
    }
    set wrapper [open $work/dmm_wrapper_$corner.v w]
    puts $wrapper "// written by scripts/check_models.tcl"
    puts $wrapper "module dmm_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set indices [lmap bit $bits { lindex $bit 0 }]
        set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
        puts $wrapper "  [lindex $bits 0 1] $range$name;"
    }
    puts $wrapper "  dmm_top core ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    # the clock pins' loads without port drivers, from the bare session
    set bare {}
    set source [open $work/bare_$corner.txt]
    foreach line [split [read $source] \n] {
        if {[lindex $line 0] eq "load"} { dict set bare {*}[lrange $line 1 3] [lrange $line 4 5] }
    }
    close $source
    if {![dict size $bare]} { error "no clock load in $work/bare_$corner.txt" }

    measure_arcs $work/flat_$corner.txt
    measure_trees $work/flat_$corner.txt $bare
    exit 0
}

# bare session of one corner: the routed database with the constraints less set_driving_cell, for
# the arrival at the clock pins' loads without a port driver
if {[info exists env(DMM_MODEL_ROLE)] && $env(DMM_MODEL_ROLE) eq "bare"} {
    set corner $env(DMM_CORNER)
    set ::corners [list [dict get $corner_names $corner] $corner]
    source $root/flow/backend_setup.tcl
    load_stage $env(DMM_DATABASE)
    read_spef -corner [dict get $corner_names $corner] $views/dmm_top.spef
    set ::clock_tree_built 1
    source $root/scripts/bare_constraints.tcl
    read_bare_constraints $root $work/bare_sdc_$corner
    set out [open $work/bare_$corner.txt w]
    dict for {name edges} [clock_load_arrivals] {
        dict for {rf loads} $edges {
            dict for {load times} $loads { puts $out [list load $name $rf $load {*}$times] }
        }
    }
    close $out
    exit 0
}

# model session of one corner
if {[info exists env(DMM_MODEL_ROLE)] && $env(DMM_MODEL_ROLE) eq "model"} {
    set corner $env(DMM_CORNER)
    set ::corners [list [dict get $corner_names $corner] $corner]
    source $root/flow/backend_setup.tcl
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $views/dmm_top.lef

    # The early clock-to-output figures come in a library of their own.
    if {[file exists $env(DMM_MODEL_MIN)]} {
        read_liberty -corner [dict get $corner_names $corner] -max $env(DMM_MODEL)
        read_liberty -corner [dict get $corner_names $corner] -min $env(DMM_MODEL_MIN)
    } else {
        read_liberty -corner [dict get $corner_names $corner] $env(DMM_MODEL)
    }
    read_verilog $work/dmm_wrapper_$corner.v
    link_design dmm_wrapper
    set ::clock_tree_built 1
    read_constraints $root/constraints/dmm_func.sdc
    set_propagated_clock [all_clocks]
    measure_arcs $work/model_$corner.txt
    set out [open $work/model_$corner.txt a]
    set count [read_trees $env(DMM_MODEL) late $out]
    if {[file exists $env(DMM_MODEL_MIN)]} { incr count [read_trees $env(DMM_MODEL_MIN) early $out] }
    close $out
    puts "model $corner: $count clock-tree tables"
    exit 0
}

# Each corner runs in two sessions of its own, the routed database and the model, so that no
# corner's libraries or latencies leak into another.
file mkdir $work
set failures 0
proc verdict {name ok figure} {
    puts [format "%s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} { incr ::failures }
}

proc session {role corner log} {
    set ::env(DMM_MODEL_ROLE) $role
    set ::env(DMM_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -no_init -exit -threads $::env(DMM_THREADS) \
                           [info script] >& $log}]
    unset ::env(DMM_MODEL_ROLE) ::env(DMM_CORNER)
    return [expr {!$failed && [file exists $::work/${role}_$corner.txt]}]
}

foreach corner {SS TT FF} {
    set item model_[string tolower $corner]
    set tree_item clock_tree_[string tolower $corner]
    set model $views/dmm_top_[string tolower $corner].lib
    set model_min $views/dmm_top_[string tolower $corner]_min.lib
    if {![file exists $model]} {
        verdict $item 0 "no model $model"
        verdict $tree_item 0 "no model $model"
        continue
    }
    if {![file exists $model_min]} { puts "INFO $item no early model, so [file tail $model] serves min timing too" }

    # For the bad-input run, the setup of resp_ready in a copy of the SS model grows by 15 ps.
    if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "moved_arc" && $corner eq "SS"} {
        set source [open $model]
        set text [read $source]
        close $source
        set pin [string first {pin("resp_ready")} $text]
        set arc [string first {timing_type : setup_rising;} $text $pin]
        set value [string first {values("} $text $arc]
        if {$pin < 0 || $arc < 0 || $value < 0} {
            verdict $item 0 "no setup arc of resp_ready to move in $model"
            continue
        }
        set start [expr {$value + 8}]
        set end [expr {[string first {"} $text $start] - 1}]
        set text [string replace $text $start $end [format %.5f [expr {[string range $text $start $end] + 15.0}]]]
        set model $work/dmm_top_[string tolower $corner]_moved.lib
        set copy [open $model w]
        puts -nonewline $copy $text
        close $copy
    }

    file delete $work/bare_$corner.txt $work/flat_$corner.txt $work/model_$corner.txt
    if {![session bare $corner $work/bare_$corner.log]} {
        verdict $item 0 "the bare session stopped, see $work/bare_$corner.log"
        verdict $tree_item 0 "the bare session stopped, see $work/bare_$corner.log"
        continue
    }
    if {![session flat $corner $work/flat_$corner.log]} {
        verdict $item 0 "the flat session stopped, see $work/flat_$corner.log"
        verdict $tree_item 0 "the flat session stopped, see $work/flat_$corner.log"
        continue
    }
    lassign [read_arcs $work/flat_$corner.txt] flat_ports flat_arcs flat_trees drivers insertions

    # For the second bad-input run, the clock-tree arcs of copies of the SS models take the port
    # driver's delay back in, as arcs matched to sign-off's arrival alone would.
    if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "tree_with_driver" && $corner eq "SS"} {
        set changed [trees_with_driver $model $work/dmm_top_ss_driver.lib $drivers]
        set model $work/dmm_top_ss_driver.lib
        if {[file exists $model_min]} {
            incr changed [trees_with_driver $model_min $work/dmm_top_ss_driver_min.lib $drivers]
            set model_min $work/dmm_top_ss_driver_min.lib
        }
        puts "INFO $tree_item $changed clock-tree tables moved by the driver's delay"
    }

    set ::env(DMM_MODEL) $model
    set ::env(DMM_MODEL_MIN) $model_min
    if {![session model $corner $work/model_$corner.log]} {
        verdict $item 0 "the model session stopped, see $work/model_$corner.log"
        verdict $tree_item 0 "the model session stopped, see $work/model_$corner.log"
        continue
    }
    lassign [read_arcs $work/model_$corner.txt] model_ports model_arcs model_trees

    set missing {}
    foreach name [dict keys $flat_ports] {
        if {![dict exists $model_ports $name]} { lappend missing "port $name not in the model" }
    }
    foreach name [dict keys $model_ports] {
        if {![dict exists $flat_ports $name]} { lappend missing "port $name not in the routed database" }
    }

    set worst 0.0
    set worst_arc ""
    set count 0
    set timed {}
    set kinds {}
    dict for {key value} $flat_arcs {
        dict set timed [lindex $key 0] 1
        if {![dict exists $model_arcs $key]} {
            lappend missing "[join $key] not in the model"
            continue
        }
        incr count
        set difference [expr {[dict get $model_arcs $key] - $value}]
        if {abs($difference) > abs($worst) || $worst_arc eq ""} {
            set worst $difference
            set worst_arc $key
        }
        set kind [lindex $key 1]
        dict incr kinds $kind
        if {![info exists kind_worst($kind)] || abs($difference) > abs([lindex $kind_worst($kind) 0])} {
            set kind_worst($kind) [list $difference $key]
        }
    }
    dict for {key value} $model_arcs {
        dict set timed [lindex $key 0] 1
        if {![dict exists $flat_arcs $key]} { lappend missing "[join $key] not in the flat timing" }
    }
    set untimed {}
    dict for {name direction} $flat_ports {
        if {$direction ne "clock" && ![dict exists $timed $name]} { lappend untimed $name }
    }

    foreach line [lrange $missing 0 19] { puts "INFO $item $line" }
    dict for {kind number} $kinds {
        lassign $kind_worst($kind) difference key
        puts [format "INFO %s %-7s %4d arcs, largest difference %+.1f ps at %s" $item $kind $number $difference [join $key]]
    }
    array unset kind_worst
    if {[llength $untimed]} {
        puts "INFO $item [llength $untimed] ports without an arc in either view: [join [lrange $untimed 0 11]][expr {[llength $untimed] > 12 ? { ...} : {}}]"
    }
    set figure [format "%d arcs on %d ports, largest difference %+.1f ps at %s (limit %.0f ps)" \
                    $count [dict size $timed] $worst [join $worst_arc] $limit]
    if {[llength $missing]} { set figure "[llength $missing] arcs or ports in one view only; $figure" }
    verdict $item [expr {$count > 0 && ![llength $missing] && abs($worst) <= $limit}] $figure

    # Clock-tree arcs, in the late model and in the early one, against the flat insertion.
    foreach line $insertions {
        lassign $line name rf registers driver least mean most late_driver late_mean late_most
        puts [format "INFO %s %s %s: driver %.1f ps taken out, %d registers at %.1f / %.1f / %.1f ps (min / mean / max), with the 5%% late derate %.1f / %.1f ps (mean / max)" \
                  $tree_item $name $rf $driver $registers $least $mean $most $late_mean $late_most]
    }
    set libraries [expr {[file exists $model_min] ? {late early} : {late}}]
    set tree_missing {}
    set tree_count 0
    set tree_worst 0.0
    set tree_worst_arc ""
    dict for {key value} $flat_trees {
        foreach library $libraries {
            lassign $key name type rf
            set model_key [list $name $type $rf $library]
            if {![dict exists $model_trees $model_key]} {
                lappend tree_missing "[join $model_key] not in the model"
                continue
            }
            incr tree_count
            set difference [expr {[dict get $model_trees $model_key] - $value}]
            puts [format "INFO %s %s %s %s %s model %.1f ps, flat %.1f ps, difference %+.1f ps" $tree_item $name $type $rf $library \
                      [dict get $model_trees $model_key] $value $difference]
            if {abs($difference) > abs($tree_worst) || $tree_worst_arc eq ""} {
                set tree_worst $difference
                set tree_worst_arc $model_key
            }
        }
    }
    dict for {key value} $model_trees {
        if {![dict exists $flat_trees [lrange $key 0 2]] || [lindex $key 3] ni $libraries} {
            lappend tree_missing "[join $key] not in the flat timing"
        }
    }
    foreach line [lrange $tree_missing 0 19] { puts "INFO $tree_item $line" }
    set figure [format "%d clock-tree arcs, largest difference %+.1f ps at %s (limit %.0f ps)" \
                    $tree_count $tree_worst [join $tree_worst_arc] $limit]
    if {[llength $tree_missing]} { set figure "[llength $tree_missing] clock-tree arcs in one view only; $figure" }
    verdict $tree_item [expr {$tree_count > 0 && ![llength $tree_missing] && abs($tree_worst) <= $limit}] $figure
}

if {$failures} {
    puts "check_models: $failures failed"
    exit 1
}
puts "check_models: all passed"
