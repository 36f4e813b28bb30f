# Outline, macros, pins and taps
source [file join [file dirname [info script]] setup.tcl]

foreach lef $cell_lefs { read_lef $lef }
read_verilog $::env(DMM_NETLIST)
link_design dmm_top
read_constraints $root/constraints/dmm_flow.sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# The outline was fixed at RTL freeze from the synthesized area at the target utilization and
# aspect (floorplan(core_width) and floorplan(core_height)). Later netlists keep it, and their
# utilization is printed against the target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width $floorplan(core_width)
set core_height $floorplan(core_height)
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.4f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_parasitics_model

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Both macros have every pin on their west edge. A macro placed MY turns them to the east.
proc place_on_grid {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ray tables in the south corners, pins toward the lanes
set tables [concat {*}[lmap pattern $floorplan(tables) { macros_of fakeram7_64x256 $pattern }]]
if {[llength $tables] != [llength [macros_of fakeram7_64x256]] || [llength $tables] < 1 || [llength $tables] > 2} {
    error "expected one or two ray tables named $floorplan(tables), found [llength [macros_of fakeram7_64x256]]"
}
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
place_on_grid [lindex $tables 0] $core_left $core_bottom MY
if {[llength $tables] == 2} {
    set x [expr {$site_width * floor(($core_right - $table_width) / $site_width)}]
    place_on_grid [lindex $tables 1] $x $core_bottom R0
}

# Queue banks along the north edge, sets A and B interleaved. Each faces a channel of its own on its
# west side, and the row ends flush with the east edge of the core.
lassign [lmap pattern $floorplan(bank_sets) { macros_of fakeram_256x64 $pattern }] set_a set_b
if {[llength $set_a] != 4 || [llength $set_b] != 4 || [llength [macros_of fakeram_256x64]] != 8} {
    error "expected two sets of four queue banks named $floorplan(bank_sets)"
}
set banks [concat {*}[lmap a $set_a b $set_b { list $a $b }]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_step [expr {$bank_width + $floorplan(bank_channel)}]
if {8 * $bank_step > $core_width} { error "the bank row needs [expr {8 * $bank_step}] um and the core is $core_width um wide" }
set bank_y [expr {$core_bottom + $row_height * floor(($core_top - $bank_height - $core_bottom) / $row_height)}]
set x [expr {$site_width * floor(($core_right - $bank_width) / $site_width)}]
for {set slot 7} {$slot >= 0} {incr slot -1} {
    place_on_grid [lindex $banks $slot] $x $bank_y R0
    set x [expr {$site_width * floor(($x - $bank_step) / $site_width)}]
}

# Keep the placer from crowding the mouths of the bank channels, through which the banks' 140 pins
# each leave. Repair and legalization may still put buffers there.
foreach bank $banks {
    set box [$bank getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $floorplan(bank_channel)]}] \
        [expr {[$box yMin] - [dbu $floorplan(bank_channel)]}] [$box xMin] [$box yMax]]
    $blockage setSoft
}

# Request pins on the west edge and response pins on the east edge, both spread over one band at mid
# height so that a mirrored copy meets both neighbours.
proc bus_order {names} { lsort -dictionary $names }
proc port_names {pattern} { lmap term [$::block getBTerms] { if {[string match $pattern [$term getName]]} { $term getName } else continue } }

set track_offset 0.012
set track_pitch 0.048
set band_center [expr {($core_bottom + $core_top) / 2}]
set band_low [expr {$track_offset + $track_pitch * ceil(($band_center - $floorplan(band_height) / 2 - $track_offset) / $track_pitch)}]
set band_tracks [expr {int(floor($floorplan(band_height) / $track_pitch))}]

proc place_band {names x} {
    set count [llength $names]
    if {2 * ($count - 1) > $::band_tracks} { error "$count pins do not fit the band at two tracks" }
    set index 0
    foreach name $names {
        set track [expr {round(double($index) * $::band_tracks / ($count - 1))}]
        set y [expr {$::band_low + $track * $::track_pitch}]
        place_pin -pin_name $name -layer $::pins(edge_layer) -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
        incr index
    }
}
place_band [concat req_valid req_ready [bus_order [port_names req_data*]]] 0
place_band [concat resp_valid resp_ready [bus_order [port_names resp_slot_valid*]] [bus_order [port_names resp_data*]]] $die_width

# Clocks, resets, scan and AXI4-Lite in one group at the south centre, clocks in the middle
set south [concat [bus_order [port_names s_axi_a*]] [bus_order [port_names s_axi_b*]] [bus_order [port_names s_axi_r*]] \
    axi_clk axi_rst_n clk rst_n scan_en \
    [bus_order [port_names s_axi_w*]] [bus_order [port_names scan_in*]] [bus_order [port_names scan_out*]]]
set x [expr {0.012 + $pins(south_pitch) * round(($die_width / 2 - ([llength $south] - 1) * $pins(south_pitch) / 2) / $pins(south_pitch))}]
foreach name $south {
    place_pin -pin_name $name -layer $pins(south_layer) -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pins(south_pitch)}]
}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no place on the edge" }
}

# Taps, with the rows cut back around the macros by the halo. What is left of a row inside a bank
# channel is too short to meet an M5 strap, so it is removed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) -row_min_width $floorplan(bank_channel)

source [file join [file dirname [info script]] check_macros.tcl]
write_db $::env(DMM_OUTPUT)
