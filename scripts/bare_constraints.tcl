# The functional constraints less set_driving_cell, for clock arrivals without a port driver
proc read_bare_constraints {root copies} {
    file mkdir $copies
    set removed 0
    foreach file [glob $root/constraints/*.sdc] {
        set source [open $file]
        set lines {}
        foreach line [split [read $source] \n] {
            if {[string match set_driving_cell* [string trim $line]]} { incr removed; continue }
            lappend lines $line
        }
        close $source
        set copy [open $copies/[file tail $file] w]
        puts -nonewline $copy [join $lines \n]
        close $copy
    }
    if {!$removed} { error "no set_driving_cell in $root/constraints" }
    read_sdc $copies/dmm_func.sdc
    set_propagated_clock [all_clocks]
}
