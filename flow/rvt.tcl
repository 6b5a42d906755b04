# ----------------------------------------------------------------
# rvt.tcl    RVT views for the hold swaps on the routed design
# ----------------------------------------------------------------

# The flow reads RVT Liberty only for the clock gate. The hold swaps of the
# routed design give some cells their RVT twin, so the stages from there on
# read every RVT group, at each corner or at the one given.
proc read_rvt_libraries {{only ""}} {
    global corners corner_tag vt_gate
    foreach corner [expr {$only eq "" ? $corners : [list $only]}] {
        set libs {}
        foreach file [lrange [kit_libraries [dict get $corner_tag $corner] $vt_gate] 0 end-1] {
            dict set libs [lindex [split [file tail $file] _] 1] $file
        }
        foreach lib [dict values $libs] {
            if {$only eq ""} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}
