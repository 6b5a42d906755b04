# ----------------------------------------------------------------
# spare_plan.tcl    Spare group grid, mix and ties
# ----------------------------------------------------------------

set spare_pitch      25.0
set spare_macro_halo 2.0

# Half pitch beside the control unit's counters and the AHB-Lite slave.
set spare_dense_x {125.0 137.5 150.0 162.5 175.0}
set spare_dense_y {3.0 12.5 25.0 37.5}
set spare_hclk_below 8.0
set spare_dense_reach 6.25

set spare_masters {
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    inv   INVx1_ASAP7_75t_L
    nand3 NAND3x1_ASAP7_75t_L
    nor3  NOR3x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    dff   SDFHx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}
set spare_lower_row {dff tielo nand2 nand2 nor2 nor2 nand3 inv}
set spare_upper_row {dff tiehi nor3 aoi22 oai22 xor2 buf inv}

# Kinds and counts of a complete group
set spare_mix {nand2 2 nor2 2 inv 2 nand3 1 nor3 1 aoi22 1 oai22 1 xor2 1 buf 1 dff 2 tiehi 1 tielo 1}

proc spare_master {kind} {
    return [dict get $::spare_masters $kind]
}

proc spare_tie {kind} {
    return [expr {$kind in {nand2 nand3 oai22} ? "tiehi" : "tielo"}]
}

# The notch as the hard blockage gives it, in um.
proc spare_notch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    error "no notch blockage"
}

# The rows under the notch floor, which hold the late change's hit port cells.
proc spare_floor_keepout {} {
    lassign [spare_notch] notch_x notch_y
    set block [ord::get_db_block]
    set side [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    return [list [list [expr {$notch_x - $::core_margin - 1.0}] [expr {$notch_y - $::core_margin - 4.0}] $side $notch_y]]
}

# Grid points as {x y clock pitch}: a full grid over both arms of the L and a half
# grid by the control unit.
proc spare_grid {} {
    global spare_pitch spare_dense_x spare_dense_y spare_hclk_below core_margin
    lassign [spare_notch] notch_x notch_y
    set block [ord::get_db_block]
    set side [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    set points {}
    for {set y [expr {$spare_pitch / 2}]} {$y < $side} {set y [expr {$y + $spare_pitch}]} {
        for {set x [expr {$spare_pitch / 2}]} {$x < $side} {set x [expr {$x + $spare_pitch}]} {
            if {$x >= $notch_x - $core_margin && $y >= $notch_y - $core_margin} continue
            lappend points [list $x $y core_clk full]
        }
    }
    foreach y $spare_dense_y {
        foreach x $spare_dense_x {
            set on_grid 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) < 1e-6 && abs([lindex $point 1] - $y) < 1e-6} { set on_grid 1 }
            }
            if {$on_grid} continue
            lappend points [list $x $y [expr {$y < $spare_hclk_below ? "hclk" : "core_clk"}] dense]
        }
    }
    return $points
}
