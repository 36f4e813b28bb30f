# Libraries, parasitics and procedures for every stage
source [file join [file dirname [info script]] settings.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set pnr $root/build/pnr
set_thread_count $::env(DMM_THREADS)

# cell and macro views, slow corner
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend cell_lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

proc set_parasitics_model {} {
    source $::platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the power grid analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

proc load_stage {database} {
    read_db $database
    set_parasitics_model
}

# Any STA warning while the constraints are read (an object not found, above all) stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} { error "reading $file: $message" }
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
    if {[llength $warnings]} {
        error "reading $file:\n[join $warnings \n]"
    }
}

# Every endpoint constrained, every input and clock defined, no loop.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} { error "check_setup:\n$log" }
}

proc masters_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Macros of one master whose names match a pattern, in the order of their names (bank 2 before bank 10)
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
