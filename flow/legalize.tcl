# Cells off the macros, ahead of detailed placement
#
# Repair puts repeaters on the Steiner points of long nets, and some of them land on a bank or a ray
# table. From there the nearest free row can be further than the legalizer searches (DPL-0036 on one
# BUFx12f on a north bank, at global route). Each such cell moves just past the nearest edge of the
# macro's halo, within the core, and detailed placement takes it from there.
proc move_cells_off_macros {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($halo * $dbu)}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} continue
            # nearest side, then back inside the core
            set choices [list [list [expr {$x + $width - $left}] [expr {$left - $width}] $y] \
                             [list [expr {$right - $x}] $right $y] \
                             [list [expr {$y + $height - $bottom}] $x [expr {$bottom - $height}]] \
                             [list [expr {$top - $y}] $x $top]]
            set ok {}
            foreach choice $choices {
                lassign $choice distance new_x new_y
                if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} continue
                if {$new_y < [$core yMin] || $new_y + $height > [$core yMax]} continue
                lappend ok $choice
            }
            if {![llength $ok]} continue
            lassign [lindex [lsort -integer -index 0 $ok] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    puts "legalize: $moved cells moved off the macros"
}
