# Outline and utilization against the floorplan targets
set target_utilization 0.56
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.01

set failures 0
proc verdict {name ok figure} {
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
    if {!$ok} { incr ::failures }
}

proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# The outline drawn at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $env(DMM_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# For the bad-input run, the core loses 20 um at the top.
if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "short_core"} {
    set short [odb::Rect]
    $short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 20 * $dbu}]
    $block setCoreArea $short
    set core [$block getCoreArea]
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set floorplan_outline [list [$die dx] [$die dy] [$core dx] [$core dy]]

set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.4f at the floorplan (target %.2f +/- %.3f), cells %d with %.1f um2, macros %d with %.1f um2, core %.1f um2" \
        $utilization $target_utilization $utilization_tolerance $cells $cell_area $macros $macro_area $core_area]

# The checked database keeps that outline
odb::read_db [set checked_db [odb::dbDatabase_create]] $env(DMM_DATABASE)
set block [[$checked_db getChip] getBlock]
set core [$block getCoreArea]
set die [$block getDieArea]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%.4f core width to height (target %.1f +/- %.2f)" $aspect $target_aspect $aspect_tolerance]
verdict outline_kept [expr {[list [$die dx] [$die dy] [$core dx] [$core dy]] eq $floorplan_outline}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "INFO die %.3f x %.3f um = %.1f um2, core %.3f x %.3f um = %.1f um2, synthesized cells %.1f um2, macros %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area $cell_area $macro_area]

if {$failures} {
    puts "check_outline: $failures failed"
    exit 1
}
puts "check_outline: all passed"
