# ----------------------------------------------------------------
# write_netlist.tcl    Netlist of a database for the shift run
# ----------------------------------------------------------------

read_db $::env(HOR_ODB)

# Fill, decap and taps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}

file mkdir [file dirname $::env(HOR_NETLIST)]
write_verilog -remove_cells [lsort -unique $physical] $::env(HOR_NETLIST)
