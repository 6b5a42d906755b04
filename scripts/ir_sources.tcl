# ----------------------------------------------------------------
# ir_sources.tcl    Feed points for the static IR check
# ----------------------------------------------------------------

# The parent feeds the block from M8 straps that cross its M7 supply
# straps. One point is placed on each M7 strap at every parent strap, and
# the lines are printed as the [power] sources of the sign-off file.

set parent_pitch 21.6
set parent_offset 10.8

read_db $::env(HOR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach net_name {VDD VSS} {
    set points {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] ne "M7"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set y_low [expr {[$wire yMin] / double($dbu)}]
            set y_high [expr {[$wire yMax] / double($dbu)}]
            for {set y $parent_offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $parent_pitch}]} {
                if {$y > $y_low && $y < $y_high} {
                    lappend points [format {["M7", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no M7 strap of $net_name found"
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
