# Writes a copy of the placed database with one floorplan fault, for the check's own test
read_db $::env(DMM_PLACED)
set block [ord::get_db_block]

switch $::env(DMM_FAULT) {
    pin {
        # one response pin 10 um above the band
        set top 0
        foreach term [$block getBTerms] {
            if {[string match resp_* [$term getName]]} { set top [expr {max($top, [[$term getBBox] yMax])}] }
        }
        set dbu [$block getDbUnitsPerMicron]
        set box [[$block findBTerm "resp_data\[0\]"] getBBox]
        place_pin -pin_name "resp_data\[0\]" -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
            -location [list [expr {double([$box xMax]) / $dbu}] [expr {double($top) / $dbu + 10}]]
    }
    macro {
        # the first queue bank mirrored, its pins turned away from its channel
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
                set left [[$inst getBBox] xMin]
                $inst setPlacementStatus PLACED
                $inst setOrient MY
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
                break
            }
        }
    }
    default { error "unknown fault $::env(DMM_FAULT)" }
}
write_db $::env(DMM_OUTPUT)
