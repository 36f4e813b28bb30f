# Hold repair cells sorted by the path that each one fixes

# inputs
foreach name {DMM_BEFORE DMM_AFTER} {
    if {![info exists env($name)] || $env($name) eq ""} { error "hold_classes: $name is not set" }
    if {![file isfile $env($name)]} { error "hold_classes: $name: no database at $env($name)" }
}
set before_path [file normalize $env(DMM_BEFORE)]
set after_path [file normalize $env(DMM_AFTER)]

# report_design_area measures the loaded design only, and a session holds one database, so the
# repaired design is measured in a short session of its own.
if {[catch {exec openroad -no_init -threads 1 << "read_db {$after_path}\nreport_design_area\n" 2>@1} area_log]} {
    error "hold_classes: report_design_area on $after_path failed:\n$area_log"
}
if {![regexp {Design area [0-9.]+ um\^2 [0-9.]+% utilization\.} $area_log area_line]} {
    error "hold_classes: no design area in the report of $after_path:\n$area_log"
}

if {![info exists env(DMM_THREADS)]} { set env(DMM_THREADS) 2 }
source [file join [file dirname [info script]] .. flow backend_setup.tcl]

# The repaired design is read into a database of its own, and the one before repair is timed.
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $after_path
set after [[$after_db getChip] getBlock]
load_stage $before_path
set before [ord::get_db_block]

# Hold cells are the instances that repair_timing -hold added, which it names hold<N>, and the delay
# cells of flow/hold_cells.tcl, named hold_delay<N>. repair_design and setup repair name theirs wire,
# load_slew, split, rebuffer or clone, and only the hold passes may use the HB delay cells.
set hold_cells {}
set masters {}
foreach inst [$after getInsts] {
    set name [$inst getName]
    if {[$before findInst $name] ne "NULL"} continue
    set master [[$inst getMaster] getName]
    set is_hold [regexp {^hold(_delay)?[0-9]+$} $name]
    if {$is_hold && ![regexp {^(BUF|HB)} $master]} { error "hold_classes: $name is a $master, neither a buffer nor a delay cell" }
    if {!$is_hold && [string match HB* $master]} { error "hold_classes: delay cell $name ($master) is not named as a hold cell" }
    if {$is_hold} {
        dict set hold_cells $name $inst
        dict incr masters $master
    }
}
set hold_count [dict size $hold_cells]
if {!$hold_count} {
    error "hold_classes: [file tail $after_path] has no hold cells that [file tail $before_path] lacks"
}

# The stage's log must count the same cells.
set log ""
if {[info exists env(DMM_REPAIR_LOG)] && $env(DMM_REPAIR_LOG) ne ""} {
    set file [open $env(DMM_REPAIR_LOG)]
    set log [read $file]
    close $file
    set logged 0
    set passes 0
    foreach {line count} [regexp -all -inline -line {(?:RSZ-0032\] Inserted|^hold cells: inserted) ([0-9]+) (?:hold buffers|delay cells)} $log] {
        incr logged $count
        incr passes
    }
    if {!$passes} { error "hold_classes: $env(DMM_REPAIR_LOG) has no RSZ-0032 or delay cell line" }
    if {$logged != $hold_count} {
        error "hold_classes: $env(DMM_REPAIR_LOG) inserted $logged hold buffers, the databases differ by $hold_count"
    }
    puts "repair log: $logged hold cells in $passes RSZ-0032 and delay cell lines, as in the databases"
}

# paths in the repaired design
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list pin $term] }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [list port $port] }
    }
    error "hold_classes: net [$net getName] has no driver"
}

# Back through buffers (other hold cells, port and repair buffers) to the original driver
proc original_driver {inst} {
    while {1} {
        lassign [net_driver [[$inst findITerm A] getNet]] kind term
        if {$kind eq "port" || ![is_buffer [$term getInst]]} { return [list $kind $term] }
        set inst [$term getInst]
    }
}

# Forward through buffers to the pins and ports that the cell drives in the end
proc endpoints_below {inst} {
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
            if {[$port getIoType] eq "OUTPUT"} { lappend found [list port $port] }
        }
    }
    if {![llength $found]} { error "hold_classes: [$inst getName] drives nothing" }
    return $found
}

proc term_name {kind term} {
    if {$kind eq "port"} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Clock of a register in the design before repair: the nearest clock gate above its leaf net, and
# the clock port.
proc clock_source {net} {
    set gate ""
    while {1} {
        lassign [net_driver $net] kind term
        if {$kind eq "port"} { return [list $gate [$term getName]] }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "hold_classes: clock net [$net getName] is driven by $master"
        }
    }
}

proc scan_hop_class {driver load} {
    set leaves {}
    set sources {}
    foreach name [list $driver $load] {
        set inst [$::before findInst $name]
        if {$inst eq "NULL"} { error "hold_classes: scan flop $name is missing before repair" }
        set leaf [[$inst findITerm CLK] getNet]
        lappend leaves [$leaf getName]
        lappend sources [clock_source $leaf]
    }
    lassign $sources first second
    if {[lindex $first 1] ne [lindex $second 1]} {
        error "hold_classes: scan hop $driver to $load crosses from [lindex $first 1] to [lindex $second 1]"
    }
    if {[lindex $leaves 0] eq [lindex $leaves 1]} { return "scan hop, one leaf buffer" }
    if {[lindex $first 0] eq [lindex $second 0]} { return "scan hop, two leaf buffers" }
    return "scan hop, gated and free branch"
}

# The start of the worst hold path before repair to an endpoint, or through a logic input that a
# hold cell drives: a port, or the master of its instance
proc path_start {pin} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] 0]
    }
    if {$path_end eq ""} { error "hold_classes: no hold path through [get_full_name $pin] before repair" }
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} { return port }
    return [get_property [get_cells -of_objects $start] ref_name]
}

# A hold cell can sit anywhere on its path: the resizer puts it near the start, hold_cells.tcl next
# to the capturing pin. So ports and registers are told by the start of the path, and the cell's own
# driver serves only the scan hops.
proc endpoint_class {driver_kind driver load_kind load start} {
    if {$start eq "port"} { return "port input" }
    if {$load_kind eq "pin" && $driver_kind eq "pin"} {
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        set driver_pin [[$driver getMTerm] getName]
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} { return "SRAM input" }
        set load_master [[$load_inst getMaster] getName]
        set load_pin [[$load getMTerm] getName]
        if {[string match SDF* $load_master] && $load_pin eq "SI"} {
            if {![string match SDF* $driver_master] || $driver_pin ne "QN"} {
                error "hold_classes: scan input [term_name pin $load] is driven by $driver_master/$driver_pin"
            }
            return [scan_hop_class [$driver_inst getName] [$load_inst getName]]
        }
    }
    if {[regexp {^(SDF|DFF|DLL)} $start]} { return "functional, from a register output" }
    return "functional, from another start"
}

# endpoints below each hold cell
set endpoint_terms {}
set cell_endpoints {}
dict for {name inst} $hold_cells {
    lassign [original_driver $inst] driver_kind driver
    foreach endpoint [endpoints_below $inst] {
        lassign $endpoint load_kind load
        set pin [term_name $load_kind $load]
        dict set endpoint_terms $pin [list $driver_kind $driver $load_kind $load]
        dict lappend cell_endpoints $name $pin
    }
}

# hold slack of each endpoint before repair, at the fast corner
# DMM_CLOCK_WIRE gives set_wire_rc's options in place of the flow's clock wire estimate, for a
# database that an earlier estimate built (run 009 used -layer M5).
if {[info exists env(DMM_CLOCK_WIRE)] && $env(DMM_CLOCK_WIRE) ne ""} {
    set_wire_rc -clock {*}$env(DMM_CLOCK_WIRE)
} else {
    set_clock_wire_model
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $root/constraints/dmm_flow.sdc
set_propagated_clock [all_clocks]
report_slack_summary before

# The repair's own figure before it started must be ours, or the slacks below are not the ones it saw.
if {$log ne ""} {
    if {![regexp {slack tree\s+fast\s+setup\s+\S+ ps\s+tns\s+\S+ ps\s+hold\s+(-?[0-9.]+) ps} $log line logged_hold]} {
        error "hold_classes: $env(DMM_REPAIR_LOG) has no fast hold slack before repair (slack tree)"
    }
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    if {abs($hold - $logged_hold) > 0.1} {
        error "hold_classes: worst fast hold slack [format %.1f $hold] ps here, $logged_hold ps in the repair's log"
    }
}

set slacks {}
set endpoint_classes {}
dict for {pin_name terms} $endpoint_terms {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "hold_classes: $pin_name is missing before repair" }
    dict set endpoint_classes $pin_name [endpoint_class {*}$terms [path_start $pin]]
    sta::redirect_string_begin
    report_slack -scene fast -digits 2 $pin
    set report [sta::redirect_string_end]
    set values {}
    foreach {line rise fall} [regexp -all -inline {r (-?[0-9.]+):\S+ f (-?[0-9.]+):\S+} $report] {
        lappend values $rise $fall
    }
    if {![llength $values]} { error "hold_classes: no hold slack at $pin_name:\n$report" }
    dict set slacks $pin_name [tcl::mathfunc::min {*}$values]
}

# A cell whose endpoints fall in several classes is counted once, with its worst endpoint.
set cells {}
set shared 0
dict for {name cell_pins} $cell_endpoints {
    set worst [lindex $cell_pins 0]
    set seen {}
    foreach pin $cell_pins {
        dict set seen [dict get $endpoint_classes $pin] 1
        if {[dict get $slacks $pin] < [dict get $slacks $worst]} { set worst $pin }
    }
    if {[dict size $seen] > 1} { incr shared }
    dict incr cells [dict get $endpoint_classes $worst]
}

# An endpoint counts where it needed repair, with a slack under the margin. A port buffer or the
# scan enable's tree can put many more pins below one chain.
set endpoints {}
set worst_slacks {}
set repaired 0
dict for {pin class} $endpoint_classes {
    set slack [dict get $slacks $pin]
    dict incr endpoints $class 0
    if {$slack < $repair(hold_margin)} {
        dict incr endpoints $class
        incr repaired
    }
    if {![dict exists $worst_slacks $class] || $slack < [dict get $worst_slacks $class]} { dict set worst_slacks $class $slack }
}

# table
set order {"scan hop, one leaf buffer" "scan hop, two leaf buffers" "scan hop, gated and free branch"
    "port input" "SRAM input" "functional, from a register output" "functional, from another start"}
foreach class [dict keys $endpoints] {
    if {$class ni $order} { error "hold_classes: no row for the class '$class'" }
}
set rule [format "%s  %s  %s  %s" [string repeat = 34] [string repeat = 10] [string repeat = 9] [string repeat = 18]]
puts "\nHold cells of [file tail $after_path] against [file tail $before_path], by the path that they fix\n"
puts $rule
puts [format "%-34s  %10s  %9s  %18s" Class "Hold cells" Endpoints "Worst slack before"]
puts $rule
foreach class $order {
    if {![dict exists $worst_slacks $class]} {
        puts [format "%-34s  %10d  %9d  %18s" $class 0 0 -]
        continue
    }
    set count [expr {[dict exists $cells $class] ? [dict get $cells $class] : 0}]
    puts [format "%-34s  %10d  %9d  %15.1f ps" $class $count [dict get $endpoints $class] [dict get $worst_slacks $class]]
}
puts $rule
puts [format "%-34s  %10d  %9d  %15.1f ps" Total $hold_count $repaired [tcl::mathfunc::min {*}[dict values $slacks]]]
puts $rule

puts "\nhold cells: $hold_count ([join [lmap {master count} $masters { string cat "$master " $count }] {, }])"
puts "shared: $shared cells drive endpoints of more than one class and are counted with their worst endpoint"
puts "class: by the start of each endpoint's worst hold path before repair, scan hops by their two flops"
puts "endpoints: pins at the end of a chain, through buffers, with a hold slack under $repair(hold_margin) ps before repair"
puts "slack: hold at the fast corner before repair, with placement parasitics and propagated clocks"
puts "[file tail $after_path]: $area_line"
