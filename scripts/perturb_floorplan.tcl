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
    spare_clock {
        # An unused spare flop joined to a chained flop's clock and left out of every chain. A
        # database without spares gets a new flop under the spare rule's name.
        set clock NULL
        set spare NULL
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
                if {$spare eq "NULL" && $net ne "NULL" && [string match spare_*_tie_lo [$net getName]]} { set spare $inst }
            } elseif {$clock eq "NULL" && $net ne "NULL"} {
                set clock $net
                set chained $inst
            }
        }
        if {$clock eq "NULL"} { error "no scan flop with a clock" }
        if {$spare eq "NULL"} {
            set spare [odb::dbInst_create $block [$chained getMaster] spare_99_flop_0]
            $spare setLocation {*}[$chained getLocation]
            $spare setPlacementStatus PLACED
        }
        # the spare tie nets are dont_touch
        set tie [[$spare findITerm CLK] getNet]
        if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect $clock
        puts "[$spare getName] clocked from [$clock getName] ([$chained getName])"
    }
    high_wire {
        # a 2 um M8 segment added to the first signal net's wire
        set net NULL
        foreach candidate [$block getNets] {
            if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]]} { set net $candidate; break }
        }
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        set encoder [odb::dbWireEncoder]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            $encoder begin [odb::dbWire_create $net]
        } else {
            $encoder append $wire
        }
        $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
        $encoder end
        puts "[$net getName] has an M8 segment"
    }
    default { error "unknown fault $::env(DMM_FAULT)" }
}
write_db $::env(DMM_OUTPUT)
