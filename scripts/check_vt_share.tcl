# Share of SLVT cells, counted by master name
set slvt_limit 0.35

read_db $env(DMM_DATABASE)
set block [ord::get_db_block]

# For the bad-input run, every LVT and RVT cell becomes its SLVT twin.
if {[info exists env(DMM_FAULT)] && $env(DMM_FAULT) eq "all_slvt"} {
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_(L|R)$} $name _SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
            $inst setDoNotTouch 0
            $inst swapMaster $master
        }
    }
}

set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $name
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [llength $unknown]}]
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
set failures 0
if {$total == 0 || [llength $unknown]} {
    puts "FAIL cell_names        $total cells, [llength $unknown] without a Vt suffix, first [lindex $unknown 0]"
    incr failures
}
set ok [expr {$total > 0 && $share <= $slvt_limit}]
puts [format "%s slvt_share        %.2f%% of %d cells (limit %.0f%%): LVT %d, RVT %d, SLVT %d" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $share}] $total [expr {100 * $slvt_limit}] \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {!$ok} { incr failures }

if {$failures} {
    puts "check_vt_share: $failures failed"
    exit 1
}
puts "check_vt_share: all passed"
