# Workload power of the routed macro by role, against sign-off's figures
package require json

# inputs
foreach name {DMM_DATABASE DMM_POWER DMM_ACTIVITY DMM_REPORT DMM_LIMITS} {
    if {![info exists env($name)] || $env($name) eq ""} { error "power_split: $name is not set" }
    if {![file isfile $env($name)]} { error "power_split: $name: no file at $env($name)" }
}
set power_file [file tail $env(DMM_POWER)]
set activity_file [file tail $env(DMM_ACTIVITY)]

# sign-off's figures, in mW
set file [open $env(DMM_REPORT)]
set report [json::json2dict [read $file]]
close $file
foreach key {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
    if {![dict exists $report figures $key]} { error "power_split: $env(DMM_REPORT) has no figure $key" }
    set signoff($key) [dict get $report figures $key]
}

# SRAM power as specified, which sign-off adds to the models' own
set file [open $env(DMM_LIMITS)]
set limits [read $file]
close $file
if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $limits line entries]} {
    error "power_split: $env(DMM_LIMITS) has no macro_mw line"
}
foreach entry [split $entries ,] {
    if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry line cell milliwatts]} {
        error "power_split: $env(DMM_LIMITS): cannot parse '$entry' in macro_mw"
    }
    set specified($cell) $milliwatts
}

read_db $env(DMM_DATABASE)
set block [ord::get_db_block]

# Sign-off's table has one row an instance, with its name as the timer gives it, less the
# backslashes, and the power in watts.
set file [open $env(DMM_POWER)]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_split: $power_file line 1: cannot parse the header '$header'"
}
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set parsed [expr {[llength $fields] == 6}]
    foreach value [lrange $fields 2 end] {
        if {![string is double -strict $value]} { set parsed 0 }
    }
    if {!$parsed} { error "power_split: $power_file line $line_number: cannot parse '$line'" }
    lassign $fields name cell internal switching leakage total
    # The timer keeps the parts in single precision, so they match the total to about 1e-7.
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total)} {
        error "power_split: $power_file line $line_number: internal, switching and leakage do not add up to the total"
    }
    if {[info exists power($name)]} { error "power_split: $power_file line $line_number: $name again" }
    set power($name) [expr {$total * 1e3}]
    set power_cell($name) $cell
}
close $file

# every instance of the database in the table, and nothing else
set instances {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![info exists power($name)]} { error "power_split: $name ($master) has no row in $power_file" }
    if {$power_cell($name) ne $master} { error "power_split: $name is a $master, a $power_cell($name) in $power_file" }
    dict set instances $name $inst
}
if {[array size power] != [dict size $instances]} {
    foreach name [array names power] {
        if {![dict exists $instances $name]} { error "power_split: $power_file has $name, which the database lacks" }
    }
}

# Activity is kept as toggles per second and duty, by instance and pin (lane0.x.QN). The lines that
# apply it to the design come last and are not read.
set file [open $env(DMM_ACTIVITY)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line match key rate duty]
        && [string is double -strict $rate] && [string is double -strict $duty]} {
        set activity([subst -nocommands -novariables $key]) [list $rate $duty]
        continue
    }
    if {[string match "foreach *" $line]} break
    error "power_split: $activity_file line $line_number: cannot parse '$line'"
}
close $file

proc activity_of {key} {
    if {![info exists ::activity($key)]} { error "power_split: $::activity_file has no activity for $key" }
    return $::activity($key)
}

# cycles per second of each clock, from its port's toggles
set clocks {clk axi_clk}
foreach clock $clocks {
    set frequency($clock) [expr {[lindex [activity_of $clock] 0] / 2.0}]
}

# sums by key, in global arrays
proc add_to {table key value} {
    upvar #0 $table sums
    if {![info exists sums($key)]} { set sums($key) 0 }
    set sums($key) [expr {$sums($key) + $value}]
}

proc value_of {table key} {
    upvar #0 $table sums
    expr {[info exists sums($key)] ? $sums($key) : 0}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_register {master} {
    regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master
}

# Cells of the spare rule whose inputs are all still on a spare tie net. Tied flops have no clock
# to be grouped by, so spares get roles of their own.
proc unused_spare {inst} {
    if {![regexp {^spare_[0-9]+_} [$inst getName]]} { return 0 }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![regexp {^spare_[0-9]+_tie_lo$} [$net getName]]} { return 0 }
    }
    return 1
}

proc is_clock_buffer {master} {
    regexp {^(BUF|INV|CKINV|HB)} $master
}

# clock trees: every buffer, inverter and gate below each clock port
set clock_nets {}
foreach clock $clocks {
    set pending [list [[$block findBTerm $clock] getNet]]
    set sinks($clock) 0
    set nets($clock) 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set clock_nets [$net getName] $clock
        incr nets($clock)
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set name [plain_name $inst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[[$inst getMaster] isBlock] || ([is_register $master] && $pin eq "CLK")} {
                incr sinks($clock)
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set clock_of($name) $clock
                set gate_of_clock($name) $clock
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[is_clock_buffer $master]} {
                set clock_of($name) $clock
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } else {
                error "power_split: clock net [$net getName] of $clock reaches $name/$pin ($master)"
            }
        }
    }
}

proc clock_kind {name} {
    switch -regexp -- $name {
        {^clkbuf_leaf_} { return "builder's leaf buffers (clkbuf_leaf_*)" }
        {^clkbuf_} { return "builder's tree buffers (clkbuf_*)" }
        {^delaybuf_} { return "builder's delay padding (delaybuf_*)" }
        {^clkload} { return "builder's dummy loads (clkload*)" }
        {^leaf_balance_} { return "leaf balance (leaf_balance_*)" }
        {^sram_clock} { return "SRAM clock chains (sram_clock*)" }
        {_balance_} { return "root balance (*_balance_*)" }
    }
    return "other cells on a clock net"
}

# The clock of a net is the nearest clock gate above it, through buffers and inverters, or the port.
proc clock_source {net} {
    set net_name [$net getName]
    if {[info exists ::source_of($net_name)]} { return $::source_of($net_name) }
    set found ""
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set found [plain_name $inst]
        } elseif {[is_clock_buffer $master]} {
            set found [clock_source [[$inst findITerm A] getNet]]
        } else {
            error "power_split: clock net $net_name is driven by [plain_name $inst] ($master)"
        }
    }
    if {$found eq ""} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { set found [$port getName] }
        }
    }
    if {$found eq ""} { error "power_split: clock net $net_name has no driver" }
    set ::source_of($net_name) $found
    return $found
}

proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} { return top }
    regsub {\[[0-9]+\]$} [lindex $parts 0] {} unit
    if {$unit eq "second_lane" && [llength $parts] > 2} { set unit second_lane.[lindex $parts 1] }
    return $unit
}

# roles
set sum_clock 0.0
set sum_sequential 0.0
set sum_macro 0.0
set sum_combinational 0.0
set sram_specified 0.0
foreach role {clock_buffers dummy_loads gates registers srams holds ports repairs logic fill spare_flops spare_cells} { set $role {} }
dict for {name inst} $instances {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![info exists specified($master)]} { error "power_split: no specified power for $name ($master)" }
        lappend srams $name
        set sram_specified [expr {$sram_specified + $specified($master)}]
        set sum_macro [expr {$sum_macro + $power($name)}]
    } elseif {[info exists gate_of_clock($name)]} {
        lappend gates $name
        set sum_clock [expr {$sum_clock + $power($name)}]
    } elseif {[info exists clock_of($name)]} {
        if {[string match clkload* $name]} { lappend dummy_loads $name } else { lappend clock_buffers $name }
        set sum_clock [expr {$sum_clock + $power($name)}]
    } elseif {[string match ICG* $master]} {
        error "power_split: clock gate $name is on no clock tree"
    } elseif {[unused_spare $inst] && [is_register $master]} {
        lappend spare_flops $name
        set sum_sequential [expr {$sum_sequential + $power($name)}]
    } elseif {[unused_spare $inst]} {
        lappend spare_cells $name
        set sum_combinational [expr {$sum_combinational + $power($name)}]
    } elseif {[is_register $master]} {
        lappend registers $name
        set sum_sequential [expr {$sum_sequential + $power($name)}]
    } else {
        set sum_combinational [expr {$sum_combinational + $power($name)}]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            lappend fill $name
        } elseif {[regexp {^hold(_delay)?[0-9]+$} $name]} {
            lappend holds $name
        } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
            lappend ports $name
        } elseif {[regexp {^(place|rebuffer|wire|split|load_slew)[0-9]+$} $name]} {
            lappend repairs $name
        } else {
            lappend logic $name
        }
    }
    if {[is_clock_buffer $master] && [clock_kind $name] ne "other cells on a clock net" && ![info exists clock_of($name)]} {
        error "power_split: $name ($master) is named as a clock cell, but no clock net reaches it"
    }
}

# Sign-off's classes: the clock network, registers, SRAMs with their specified power, and the rest.
# Its figures are sums of the same rows, so only rounding may differ.
set tolerance 0.001
set sum_macro_all [expr {$sum_macro + $sram_specified}]
set sum_total [expr {$sum_clock + $sum_sequential + $sum_combinational + $sum_macro_all}]
foreach {label here key} [list clock $sum_clock clock_power_mw sequential $sum_sequential sequential_power_mw \
        combinational $sum_combinational combinational_power_mw macro $sum_macro_all macro_power_mw total $sum_total power_mw] {
    if {abs($here - $signoff($key)) > $tolerance} {
        error [format "power_split: %s power %.4f mW here does not match sign-off's %s of %.4f mW" $label $here $key $signoff($key)]
    }
}

# clock cells by kind and clock, and by the gate or port above them
foreach name [concat $clock_buffers $dummy_loads] {
    set kind [clock_kind $name]
    set clock $clock_of($name)
    add_to kind_count [list $kind $clock] 1
    add_to kind_power $kind $power($name)
    set inst [dict get $instances $name]
    set source [clock_source [[$inst findITerm A] getNet]]
    add_to below_count $source 1
    add_to below_power $source $power($name)
    if {$kind eq "other cells on a clock net"} { lappend other_clock_cells "$name ([[$inst getMaster] getName])" }
}
set nested_gates {}
foreach name $gates {
    add_to gate_count $gate_of_clock($name) 1
    set parent [clock_source [[[dict get $instances $name] findITerm CLK] getNet]]
    if {$parent ne $gate_of_clock($name)} { lappend nested_gates "$name below $parent" }
}

# registers by the gate that clocks them, and free-running ones by name (sequencer.done_pass[1][7]$_DFF_P_
# joins sequencer.done_pass)
foreach name $registers {
    set inst [dict get $instances $name]
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set clock [expr {[info exists gate_of_clock($source)] ? $gate_of_clock($source) : $source}]
    if {$clock ni $clocks} { error "power_split: register $name is clocked from $source" }
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output [[$term getMTerm] getName] }
    }
    set toggles [expr {[lindex [activity_of $name.$output] 0] / $frequency($clock)}]
    regsub {\$.*$} $name {} base
    regsub {(\[[0-9]+\])+$} $base {} base
    if {$source eq $clock} {
        set group $base
        dict set free_clock $group $clock
    } else {
        set group $source
        add_to gate_names [list $source $base] 1
    }
    lappend group_toggles($group) $toggles
    add_to group_power $group $power($name)
    set unit [unit_of $name]
    add_to unit_registers $unit 1
    if {$source ne $clock} { add_to unit_gated $unit 1 }
    add_to unit_register_power $unit $power($name)
}

# Logic takes the unit of the cells that it drives, nearest first, and where nothing labelled lies
# ahead of it, that of the cells that drive it. Buffers pass the label on.
foreach name [concat $registers $gates $srams] {
    set label_of($name) [unit_of $name]
}
foreach name [concat $holds $ports $repairs $logic] {
    if {[string first . $name] >= 0} {
        set label_of($name) [unit_of $name]
    } else {
        set unlabelled($name) 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $clock_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend drivers [plain_name [$term getInst]] }
        if {[$term isInputSignal]} { lappend loads [plain_name [$term getInst]] }
    }
    foreach driver $drivers {
        lappend fanout($driver) {*}$loads
        foreach load $loads { lappend fanin($load) $driver }
    }
}

proc spread {voters followers} {
    upvar #0 $voters votes_from $followers next_from ::label_of label_of ::unlabelled unlabelled
    set candidates [array names unlabelled]
    while {[llength $candidates]} {
        set found {}
        foreach name $candidates {
            if {![info exists unlabelled($name)] || ![info exists votes_from($name)]} continue
            set votes {}
            foreach other $votes_from($name) {
                if {[info exists label_of($other)]} { dict incr votes $label_of($other) }
            }
            if {![dict size $votes]} continue
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
            dict set found $name $best
        }
        set candidates {}
        dict for {name label} $found {
            set label_of($name) $label
            unset unlabelled($name)
            if {[info exists next_from($name)]} { lappend candidates {*}$next_from($name) }
        }
        set candidates [lsort -unique $candidates]
    }
}
spread fanout fanin
spread fanin fanout

foreach name $logic {
    set label [expr {[info exists label_of($name)] ? $label_of($name) : "no unit"}]
    add_to unit_logic $label 1
    add_to unit_logic_power $label $power($name)
}

# Hold cells by the path that they fix: the driver ahead of the chain, through buffers, and the pins
# below it. A cell with pins of several classes counts once, in the first of the classes below.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc chain_driver {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
            }
            error "power_split: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list pin $driver] }
    }
}

proc chain_loads {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set buffer [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [[$buffer findITerm Y] getNet]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[is_buffer [$term getInst]]} {
                lappend pending [$term getInst]
            } else {
                lappend found [list pin $term]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
        }
    }
    if {![llength $found]} { error "power_split: [plain_name $inst] drives nothing" }
    return $found
}

set hold_order {"port input" "SRAM input" "scan hop" "functional, from a register output" "functional, from logic"}
set mixed 0
foreach name $holds {
    set inst [dict get $instances $name]
    add_to hold_masters [[$inst getMaster] getName] 1
    lassign [chain_driver $inst] driver_kind driver
    set driver_master [expr {$driver_kind eq "pin" ? [[[$driver getInst] getMaster] getName] : ""}]
    set classes {}
    foreach load [chain_loads $inst] {
        lassign $load load_kind term
        if {$load_kind eq "port"} {
            set pin $term
        } else {
            set pin "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
        }
        if {$driver_kind eq "port"} {
            set class "port input"
        } elseif {$load_kind eq "pin" && [[[$term getInst] getMaster] isBlock]} {
            set class "SRAM input"
        } elseif {$load_kind eq "pin" && [[$term getMTerm] getName] eq "SI"} {
            set class "scan hop"
        } elseif {[is_register $driver_master]} {
            set class "functional, from a register output"
        } else {
            set class "functional, from logic"
        }
        dict set classes $class 1
        dict set hold_endpoints $class $pin 1
    }
    if {[dict size $classes] > 1} { incr mixed }
    foreach class $hold_order {
        if {[dict exists $classes $class]} break
    }
    add_to hold_count $class 1
    add_to hold_power $class $power($name)
    if {$class eq "port input"} { add_to hold_ports $driver 1 }
}

proc total {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + $::power($name)}] }
    return $sum
}

proc rule {widths} {
    join [lmap width $widths { string repeat = $width }] "  "
}

# roles
set widths {40 8 9 14}
puts "\nWorkload power of [file tail $env(DMM_DATABASE)] by role ($power_file, $activity_file)\n"
puts [rule $widths]
puts [format "%-40s  %8s  %9s  %-14s" Role Cells mW "Sign-off class"]
puts [rule $widths]
puts [format "%-40s  %8d  %9.3f  %-14s" "clock buffers" [llength $clock_buffers] [total $clock_buffers] clock]
puts [format "%-40s  %8d  %9.3f  %-14s" "clock tree dummy loads" [llength $dummy_loads] [total $dummy_loads] clock]
puts [format "%-40s  %8d  %9.3f  %-14s" "clock gates" [llength $gates] [total $gates] clock]
puts [format "%-40s  %8d  %9.3f  %-14s" "registers and latches" [llength $registers] [total $registers] sequential]
puts [format "%-40s  %8d  %9.3f  %-14s" "unused spare flops" [llength $spare_flops] [total $spare_flops] sequential]
puts [format "%-40s  %8d  %9.3f  %-14s" "hold cells" [llength $holds] [total $holds] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "port buffers" [llength $ports] [total $ports] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "placement and repair buffers" [llength $repairs] [total $repairs] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "logic" [llength $logic] [total $logic] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "fill, tap and end cells" [llength $fill] [total $fill] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "unused spare gates and ties" [llength $spare_cells] [total $spare_cells] combinational]
puts [format "%-40s  %8d  %9.3f  %-14s" "SRAMs, their models" [llength $srams] [total $srams] macro]
puts [format "%-40s  %8s  %9.3f  %-14s" "SRAMs, specified" "" $sram_specified macro]
puts [rule $widths]
puts [format "%-40s  %8d  %9.3f" Total [dict size $instances] $sum_total]
puts [rule $widths]
puts ""
foreach {label here key} [list clock $sum_clock clock_power_mw sequential $sum_sequential sequential_power_mw \
        combinational $sum_combinational combinational_power_mw macro $sum_macro_all macro_power_mw total $sum_total power_mw] {
    puts [format "sign-off %-14s %9.4f mW here, %9.4f mW in %s" $label $here $signoff($key) $key]
}
puts [format "macro's own power: %.3f mW (power_mw less macro_power_mw)" [expr {$signoff(power_mw) - $signoff(macro_power_mw)}]]

# clock cells
set widths {40 8 8 9}
puts "\nClock cells by kind and clock\n"
puts [rule $widths]
puts [format "%-40s  %8s  %8s  %9s" Kind clk axi_clk mW]
puts [rule $widths]
set kinds {"builder's tree buffers (clkbuf_*)" "builder's leaf buffers (clkbuf_leaf_*)" "builder's delay padding (delaybuf_*)"
    "builder's dummy loads (clkload*)" "leaf balance (leaf_balance_*)" "SRAM clock chains (sram_clock*)"
    "root balance (*_balance_*)" "other cells on a clock net"}
foreach kind $kinds {
    puts [format "%-40s  %8d  %8d  %9.3f" $kind [value_of kind_count [list $kind clk]] \
        [value_of kind_count [list $kind axi_clk]] [value_of kind_power $kind]]
}
puts [format "%-40s  %8d  %8d  %9.3f" "clock gates (ICG*)" [value_of gate_count clk] [value_of gate_count axi_clk] [total $gates]]
puts [rule $widths]
puts [format "%-40s  %8s  %8s  %9.3f" Total "" "" $sum_clock]
puts [rule $widths]
foreach clock $clocks {
    set buffers 0
    foreach name $clock_buffers {
        if {$clock_of($name) eq $clock} { incr buffers }
    }
    puts "$clock: $buffers clock buffers, $nets($clock) clock nets, $sinks($clock) register and SRAM clock pins,\
        [format %.0f $frequency($clock)] cycles/s"
}
if {[info exists other_clock_cells]} { puts "other cells on a clock net: [join $other_clock_cells {, }]" }
puts "clock gates below another gate: [expr {[llength $nested_gates] ? [join $nested_gates {, }] : "none"}]"

# gated groups
set widths {34 8 6 9 7 9 9 9 9}
puts "\nRegisters behind each clock gate, by register power"
puts "ENA: duty of the enable, the fraction of cycles enabled. GCLK: pulses per cycle. Q: toggles per cycle.\n"
puts [rule $widths]
puts [format "%-34s  %8s  %6s  %9s  %7s  %9s  %9s  %9s  %9s" Gate Clock Regs "Regs mW" Cells "Clock mW" ENA GCLK "Q mean"]
puts [rule $widths]
set rows {}
foreach name $gates {
    set toggles [expr {[info exists group_toggles($name)] ? $group_toggles($name) : {}}]
    set mean [expr {[llength $toggles] ? [tcl::mathop::+ 0.0 {*}$toggles] / [llength $toggles] : 0.0}]
    set enable [lindex [activity_of $name.ENA] 1]
    set pulses [expr {[lindex [activity_of $name.GCLK] 0] / 2.0 / $frequency($gate_of_clock($name))}]
    lappend rows [list $name $gate_of_clock($name) [llength $toggles] [value_of group_power $name] \
        [value_of below_count $name] [expr {[value_of below_power $name] + $power($name)}] $enable $pulses $mean]
}
set gated_rows [lsort -real -decreasing -index 3 $rows]
foreach row $gated_rows {
    puts [format "%-34s  %8s  %6d  %9.3f  %7d  %9.3f  %9.3f  %9.3f  %9.4f" {*}$row]
}
puts [rule $widths]
puts "Clock mW: the gate and the clock cells below it, down to the next gate"
puts "\nRegisters behind each clock gate by name\n"
foreach key [array names gate_names] {
    dict lappend names_of_gate [lindex $key 0] [list [lindex $key 1] $gate_names($key)]
}
foreach row $gated_rows {
    set gate [lindex $row 0]
    set names [lsort -integer -decreasing -index 1 [dict get $names_of_gate $gate]]
    puts "$gate: [join [lmap entry $names { join $entry { } }] {, }]"
}

# free-running groups
set widths {44 8 6 9 9 9 9}
puts "\nFree-running registers by name, by register power"
puts "Q: toggles per cycle of each register. A cycle in which any register of a group changes is not in"
puts "the activity, so the group's share of such cycles lies between its largest and its summed rate.\n"
puts [rule $widths]
puts [format "%-44s  %8s  %6s  %9s  %9s  %9s  %9s" Group Clock Regs "Regs mW" "Q mean" "Q max" "Q sum"]
puts [rule $widths]
set rows {}
dict for {group clock} $free_clock {
    set toggles $group_toggles($group)
    set sum [tcl::mathop::+ 0.0 {*}$toggles]
    lappend rows [list $group $clock [llength $toggles] $group_power($group) \
        [expr {$sum / [llength $toggles]}] [tcl::mathfunc::max {*}$toggles] $sum]
}
set free_rows [lsort -real -decreasing -index 3 $rows]
foreach row $free_rows {
    puts [format "%-44s  %8s  %6d  %9.3f  %9.4f  %9.4f  %9.3f" {*}$row]
}
puts [rule $widths]
puts [format "%d groups of %d free-running registers, %.3f mW" [llength $free_rows] \
    [tcl::mathop::+ {*}[lmap row $free_rows { lindex $row 2 }]] [tcl::mathop::+ {*}[lmap row $free_rows { lindex $row 3 }]]]
set free_power_clock 0.0
foreach clock $clocks {
    set free_power_clock [expr {$free_power_clock + [value_of below_power $clock]}]
}
puts [format "clock cells above no gate, the trunk to the gates included: %d, %.3f mW" [expr {[value_of below_count clk] + [value_of below_count axi_clk]}] $free_power_clock]

# groups that load on a minority of cycles
proc largest {rows index count} {
    lrange [lsort -real -decreasing -index $index $rows] 0 [expr {$count - 1}]
}
set gated_minority {}
foreach row $gated_rows {
    if {[lindex $row 6] < 0.5} { lappend gated_minority $row }
}
set free_minority {}
set free_open {}
foreach row $free_rows {
    if {[lindex $row 6] < 0.5} {
        lappend free_minority $row
    } elseif {[lindex $row 5] < 0.5} {
        lappend free_open $row
    }
}
puts "\nGroups that load on a minority of cycles"
foreach {label rows} [list "gated, enabled under half the cycles" $gated_minority \
        "free-running, summed Q rate under 0.5" $free_minority \
        "free-running, every Q rate under 0.5 but the sum over it (not decided)" $free_open] {
    puts "$label: [llength $rows] groups, [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 2 }]] registers,\
        [format %.3f [tcl::mathop::+ 0.0 {*}[lmap row $rows { lindex $row 3 }]]] mW"
    puts "  by power: [join [lmap row [largest $rows 3 8] { format {%s %d %.3f} [lindex $row 0] [lindex $row 2] [lindex $row 3] }] {, }]"
    puts "  by count: [join [lmap row [largest $rows 2 8] { format {%s %d %.3f} [lindex $row 0] [lindex $row 2] [lindex $row 3] }] {, }]"
}

# units
set widths {20 8 8 10 8 10}
puts "\nRegisters and logic by unit\n"
puts [rule $widths]
puts [format "%-20s  %8s  %8s  %10s  %8s  %10s" Unit Regs Gated "Regs mW" Logic "Logic mW"]
puts [rule $widths]
foreach label [lsort -unique [concat [array names unit_registers] [array names unit_logic]]] {
    puts [format "%-20s  %8d  %8d  %10.3f  %8d  %10.3f" $label [value_of unit_registers $label] \
        [value_of unit_gated $label] [value_of unit_register_power $label] \
        [value_of unit_logic $label] [value_of unit_logic_power $label]]
}
puts [rule $widths]
puts [format "%-20s  %8d  %8s  %10.3f  %8d  %10.3f" Total [llength $registers] "" [total $registers] [llength $logic] [total $logic]]
puts [rule $widths]
puts "logic: cells other than clock cells, registers, hold, port and repair buffers, fill; each takes the unit"
puts "of the cells that it drives, nearest first, or else of those that drive it"

# hold cells
set widths {36 8 9 9}
puts "\nHold cells by the path that they fix\n"
puts [rule $widths]
puts [format "%-36s  %8s  %9s  %9s" Class Cells mW Endpoints]
puts [rule $widths]
foreach class $hold_order {
    puts [format "%-36s  %8d  %9.3f  %9d" $class [value_of hold_count $class] [value_of hold_power $class] \
        [expr {[dict exists $hold_endpoints $class] ? [dict size [dict get $hold_endpoints $class]] : 0}]]
}
puts [rule $widths]
puts [format "%-36s  %8d  %9.3f" Total [llength $holds] [total $holds]]
puts [rule $widths]
puts "hold cells: [join [lmap master [lsort [array names hold_masters]] { string cat "$master $hold_masters($master)" }] {, }]"
set port_cells [lsort -integer -decreasing -stride 2 -index 1 [array get hold_ports]]
puts "port input: [array size hold_ports] ports, most cells on [join [lmap {port count} [lrange $port_cells 0 11] { string cat "$port $count" }] {, }]"
puts "mixed: $mixed cells drive pins of more than one class"
puts "endpoints: pins and ports at the end of each chain, through buffers, whatever their slack (a chain in"
puts "the scan enable's tree reaches every pin below it)"

# buffers by name
set widths {36 8 9}
puts "\nPort, placement and repair buffers by name\n"
puts [rule $widths]
puts [format "%-36s  %8s  %9s" Name Cells mW]
puts [rule $widths]
foreach prefix {input output place rebuffer wire split load_slew} {
    set names [lsearch -all -inline -regexp [concat $ports $repairs] "^$prefix\[0-9\]+\$"]
    puts [format "%-36s  %8d  %9.3f" $prefix* [llength $names] [total $names]]
}
puts [rule $widths]
