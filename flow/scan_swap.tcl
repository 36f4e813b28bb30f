# Scan flops: every DFFHQN becomes an SDFH of the same drive and Vt, with SE on scan_en
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(DMM_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twins have two more pins, so odb's swapMaster refuses them. Each flop is rebuilt under
# its own name on the same nets instead.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "$master has no scan twin" }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# No flop or latch may be left outside the chains.
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend left "[$inst getName] ([[$inst getMaster] getName])" }
}
if {[llength $left]} { error "[llength $left] sequential cells have no scan twin, first [lindex $left 0]" }
puts "scan flops: $swapped"

write_db $::env(DMM_OUTPUT)
