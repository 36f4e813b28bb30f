# Registers that each clock reaches in scan shift against functional mode, and the hold of the
# scan hops in shift at FF
#
# Each mode is read in a session of its own at FF with the routed parasitics, as sign-off times
# it. A register counts on a clock when its clock pin has an arrival. The shift session also counts
# the SI pins of the scan flops whose SI is driven (the chained flops) and whose hold it times, and
# gives the worst hold on them.
#
# DMM_FAULT=port_case reads the shift constraints with scan_en held at its port, which holds the
# SE pin of every clock gate at 1, so that no clock passes a gate.
set corner_names {SS slow TT typical FF fast}
set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize $env(DMM_WORK)]

if {[info exists env(DMM_SHIFT_MODE)]} {
    set mode $env(DMM_SHIFT_MODE)
    set ::corners [list fast FF]
    source $root/flow/backend_setup.tcl
    load_stage $env(DMM_DATABASE)
    read_spef -corner fast $env(DMM_SPEF)
    set ::clock_tree_built 1
    set sdc $root/constraints/dmm_$mode.sdc
    if {$mode eq "shift" && [info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "port_case"} {
        file mkdir $work/port_case
        foreach file [glob $root/constraints/*.sdc] { file copy -force $file $work/port_case }
        set source [open $sdc]
        set text [read $source]
        close $source
        if {![regsub -line {^set_case_analysis 1 \$scan_enables$} $text {set_case_analysis 1 [get_ports scan_en]} text]} {
            error "no set_case_analysis on the scan flops' SE pins in $sdc"
        }
        set sdc $work/port_case/dmm_shift.sdc
        set copy [open $sdc w]
        puts -nonewline $copy $text
        close $copy
    }
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd min

    set out [open $work/$mode.txt w]
    # all_registers -clock follows the clock network past a disabled gate, so a register counts
    # only where its clock pin has an arrival.
    foreach clock {clk axi_clk} {
        set clocked 0
        set clock_pins [all_registers -clock $clock -clock_pins]
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} { incr clocked }
        }
        puts $out [list registers $clock $clocked [llength $clock_pins]]
    }
    if {$mode eq "shift"} {
        # SI pins on a chain: driven by a cell or a port, not by a tie cell
        set chained {}
        foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
            set pin [get_pins -of_objects $flop -filter "name == SI"]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set driver ""
            foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set driver [get_property [get_cells -of_objects $candidate] ref_name]
            }
            if {[string match TIE* $driver]} continue
            lappend chained $pin
        }
        set timed 0
        foreach pin $chained {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && abs($slack) < 1e6} { incr timed }
        }
        puts $out [list si_pins [llength $chained] $timed]
        # one path for each path group, so the worst is the least of them
        set path_end ""
        foreach candidate [find_timing_paths -to $chained -path_delay min -group_path_count 1 -endpoint_path_count 1] {
            if {$path_end eq "" || [$candidate slack] < [$path_end slack]} { set path_end $candidate }
        }
        if {$path_end eq ""} {
            puts $out [list si_hold none]
        } else {
            puts $out [list si_hold [format %.1f [expr {[$path_end slack] * 1e12}]] \
                           [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
        }
    }
    close $out
    exit 0
}

file mkdir $work
set counts {}
foreach mode {func shift} {
    file delete $work/$mode.txt
    set ::env(DMM_SHIFT_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::env(DMM_THREADS) [info script] \
                    >& $work/$mode.log}] || ![file exists $work/$mode.txt]} {
        puts "FAIL session_$mode     the $mode session stopped, see $work/$mode.log"
        puts "check_shift_clocks: 1 failed"
        exit 1
    }
    set source [open $work/$mode.txt]
    foreach line [split [string trim [read $source]] \n] {
        if {[lindex $line 0] eq "registers"} {
            dict set counts $mode registers [lindex $line 1] [lrange $line 2 end]
        } else {
            dict set counts $mode [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $source
}
unset ::env(DMM_SHIFT_MODE)

set failures 0
foreach clock {clk axi_clk} {
    lassign [dict get $counts func registers $clock] func on_network
    set shift [lindex [dict get $counts shift registers $clock] 0]
    set ok [expr {$func > 0 && $shift == $func}]
    puts [format "%s registers_%-8s %d clocked in shift against %d in func, of %d on its network" \
              [expr {$ok ? "PASS" : "FAIL"}] $clock $shift $func $on_network]
    if {!$ok} { incr failures }
}
lassign [dict get $counts shift si_pins] chained timed
set ok [expr {$chained > 0 && $timed == $chained}]
puts [format "%s si_timed          hold timed at %d of %d chained SI pins in shift" [expr {$ok ? "PASS" : "FAIL"}] $timed $chained]
if {!$ok} { incr failures }
set hold [dict get $counts shift si_hold]
if {[lindex $hold 0] eq "none"} {
    puts "INFO si_hold           no hold path to a chained SI pin in shift at FF"
} else {
    puts [format "INFO si_hold           worst hold on a scan hop in shift at FF %+.1f ps, %s to %s" {*}$hold]
}

if {$failures} {
    puts "check_shift_clocks: $failures failed"
    exit 1
}
puts "check_shift_clocks: all passed"
