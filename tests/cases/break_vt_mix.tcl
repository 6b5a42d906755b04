# ----------------------------------------------------------------
# break_vt_mix.tcl    Copy of a design with too many SLVT cells
# ----------------------------------------------------------------

# LVT cells amounting to 35% of the logic cells are swapped for their SLVT
# twins, well above the 28% limit. check_vt_mix must fail the copy.

read_db $::env(HOR_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lappend logic $inst
}

set wanted  [expr {int(ceil(0.35 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster "[string range $name 0 end-1]SL"]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
    incr swapped
}
if {$swapped < $wanted} {
    error "only $swapped of $wanted cells have an SLVT twin"
}
puts "$swapped of [llength $logic] cells swapped to SLVT"

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
