# ----------------------------------------------------------------
# break_floorplan.tcl    Broken copy of the placed design
# ----------------------------------------------------------------

# Lane 0's SRAM is turned to face the die edge, a record pin is moved to the
# south edge, one cell is put in the notch, spare group 10 is removed and one
# spare input is left floating. check_floorplan must fail it.

read_db $::env(HOR_ODB)
set block [ord::get_db_block]
set side  [[$block getDieArea] xMax]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {lane\D*0\D} [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

place_pin -pin_name {rec_data[0]} -layer M5 -location {20 0} -force_to_die_boundary

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        $inst setLocation [expr {$side - 5000}] [expr {$side - 5000}]
        break
    }
}

# Spare ties, tie nets and logic spares are dont_touch.
foreach net [$block getNets] {
    if {[regexp {^spare_g(10|20)_tie} [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_g10_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
set spare [$block findInst spare_g20_nand2_0]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
$spare setDoNotTouch 1
foreach net [$block getNets] {
    if {[regexp {^spare_g20_tie} [$net getName]]} { $net setDoNotTouch 1 }
}

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
