# Registers from LVT to RVT where timing allows
#
# The RVT scan flop takes about 15% less internal power on every clock edge than the LVT one that
# synthesis maps, and the clock edge is most of a register's power whether or not its data moves.
# It is slower, though: at SS its clock-to-output grows by about 27 ps and its setup by about 8 ps.
# A register is swapped only where the worst setup slack at its data inputs and at its output both
# leave room for the two together, so that a path between two swapped registers still keeps the
# repair margin. The slower output also helps hold on the paths that it launches.
proc swap_registers_to_rvt {required_slack} {
    set db [ord::get_db]
    set chosen {}
    set kept 0
    foreach cell [get_cells -filter "ref_name =~ SDFH*_ASAP7_75t_L"] {
        set least inf
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni {D SI QN}} continue
            set slack [get_property $pin slack_max]
            if {$slack < $least} { set least $slack }
        }
        if {$least >= $required_slack} {
            lappend chosen [sta::sta_to_db_inst $cell]
        } else {
            incr kept
        }
    }

    # every slack is read before the first swap, so that timing is brought up to date once
    foreach inst $chosen {
        regsub {_L$} [[$inst getMaster] getName] _R twin
        $inst swapMaster [$db findMaster $twin]
    }
    # The swaps bypass the resizer, so its wire estimate is made again in full (EST-0104 otherwise).
    estimate_parasitics -placement
    puts [format "flop vt: %d registers to RVT, %d kept with less than %.0f ps of setup slack" \
        [llength $chosen] $kept $required_slack]
}
