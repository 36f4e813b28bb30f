# Fill, and the final database, DEF and netlist
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)

# The fillers carry only the M1 rails, so they go in after routing. Each gap takes the filler of its
# neighbours' threshold implant, so every flavour is offered.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

# supply pins of every cell, fill and repair buffers included
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open]} { error "[llength $open] supply pins left open, first [lindex $open 0]" }

# Nets that share a name with an instance (the tree's balance buffers) stop Verilog readers, so
# they take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

set final [file rootname $::env(DMM_OUTPUT)]
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd -remove_cells $finish(physical_cells) ${final}_power.v
write_db $::env(DMM_OUTPUT)
