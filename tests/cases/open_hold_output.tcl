# ----------------------------------------------------------------
# open_hold_output.tcl    Copy of a design with one hold cell open
# ----------------------------------------------------------------

# The output of the first hold cell found is disconnected from its net.
# hold_cells must report the cell unclassified and fail the copy.

read_db $::env(HOR_ODB)
set block [ord::get_db_block]

set cell ""
foreach inst [$block getInsts] {
    if {[string match HB*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        set cell $inst
        break
    }
}
if {$cell eq ""} {
    error "no hold cell in $::env(HOR_ODB)"
}

set output [$cell findITerm Y]
set net    [$output getNet]
if {$net eq "NULL"} {
    error "[$cell getName] output is open already"
}
$output disconnect
puts "[$cell getName] output taken off net [$net getName]"

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
