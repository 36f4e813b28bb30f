# Clock trees for clk and axi_clk
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(DMM_INPUT)
read_constraints $root/constraints/dmm_flow.sdc
set_clock_wire_model
set_dont_use $backend_dont_use
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# registers that they talk to. We take their clock pins off before the tree is built and hang each
# one on the leaf net of the register tree nearest to it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    lappend sram_clocks $term [[$term getNet] getName]
    $term disconnect
}

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none

