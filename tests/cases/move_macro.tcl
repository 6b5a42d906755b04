# ----------------------------------------------------------------
# move_macro.tcl    Copy of a design with one macro moved
# ----------------------------------------------------------------

# The first macro found moves one placement site (0.054 um) east and
# keeps its orientation. compare_macros must fail the copy against the
# original.

read_db $::env(HOR_ODB)
set block [ord::get_db_block]
set step  [[[lindex [$block getRows] 0] getSite] getWidth]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no macro in $::env(HOR_ODB)"
}

lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus $status
puts "[$macro getName] moved from ($x, $y) to ([expr {$x + $step}], $y)"

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
