# Spare cells for metal-only changes, placed and fixed ahead of the clock tree
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(DMM_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every group holds the same cells (doc/backend.rst, Spare cells). Inputs go to the group's own tie
# cell and outputs stay open. The flops are scan flops whose clock, D, SI and SE are tied, so they
# load no clock net.
set group_cells {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    nor3 NOR3x1_ASAP7_75t_R 1
    inv INVx1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    xor2 XOR2x2_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 2
    delay HB1xp67_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# One group on a grid of 25.92 by 21.6 um over the rows, 4 um clear of each SRAM, and
# twice as dense where the register, sequencer and response logic sit
set pitch_x [expr {round(25.92 * $dbu)}]
set pitch_y [expr {round(21.6 * $dbu)}]
set clearance [expr {round(4.0 * $dbu)}]
set dense_units {regs.* sequencer.* resp.*}

proc unit_box {prefix} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $prefix [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 20} { error "no cells found for the unit $prefix" }
    # the middle 90% of the unit's cells, so that a few strays do not stretch it
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set dense_boxes {}
foreach prefix $dense_units {
    set box [unit_box $prefix]
    lappend dense_boxes $box
    puts [format "dense unit %-12s %.1f %.1f to %.1f %.1f um" $prefix {*}[lmap v $box { expr {$v / double($dbu)} }]]
}

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc on_rows {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return 1 }
    }
    return 0
}

proc usable {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} { return 0 }
    }
    expr {[on_rows $x $y] && [on_rows [expr {$x + $::spare_span}] $y]}
}

set core [$block getCoreArea]
set spare_span [expr {round(6.0 * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        if {[usable $x $y]} { lappend points [list $x $y] }
        # the half-pitch point in the dense units
        set mid_x [expr {$x + $pitch_x / 2}]
        set mid_y [expr {$y + $pitch_y / 2}]
        foreach box $dense_boxes {
            if {[inside $mid_x $mid_y $box] && [usable $mid_x $mid_y]} {
                lappend points [list $mid_x $mid_y]
                break
            }
        }
    }
}

# groups, each laid out in a short run along its row; detailed placement makes them legal
set placed_area_before 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr placed_area_before [expr {[$master getWidth] * [$master getHeight]}]
}

set spares {}
set ties {}
set group 0
foreach point $points {
    lassign $point x y
    set name [format "spare_%02d" $group]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    $tie_net setSigType SIGNAL
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ties $tie
    set cursor [expr {$x + [[$tie getMaster] getWidth]}]
    foreach {kind master_name count} $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { $term connect $tie_net }
            }
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            lappend spares $inst
        }
    }
    incr group
}

global_connect

# Repair and the tree must leave the spares alone. A flop is left free, because a flop marked
# dont_touch stops the tree builder (ODB-0370); its tied clock keeps it out of the tree.
foreach inst [concat $ties $spares] {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach tie $ties { [[$tie findITerm L] getNet] setDoNotTouch 1 }

detailed_placement
foreach inst [concat $ties $spares] { $inst setPlacementStatus FIRM }
check_placement -verbose

# report
set spare_area 0
foreach inst [concat $ties $spares] {
    set master [$inst getMaster]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macro_area [expr {[$master getWidth] * [$master getHeight]}] }
}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "spare groups: %d, cells: %d of %d standard cells (%.2f%%), area %.1f um2" $group \
    [expr {[llength $spares] + [llength $ties]}] $cells [expr {100.0 * ([llength $spares] + [llength $ties]) / $cells}] \
    [expr {$spare_area / $um2}]]
puts [format "utilization of the core: %.2f%% before the spares, %.2f%% with them" \
    [expr {100.0 * ($placed_area_before + $macro_area) / $core_area}] \
    [expr {100.0 * ($placed_area_before + $macro_area + $spare_area) / $core_area}]]
foreach point $points {
    puts [format "group at %.2f %.2f" {*}[lmap v $point { expr {$v / double($dbu)} }]]
}
write_db $::env(DMM_OUTPUT)
