# ----------------------------------------------------------------
# views.tcl    Hand-off views: Liberty, LEF, netlist, SPEF and SDC
# ----------------------------------------------------------------

# Run once for each corner, HOR_CORNER=slow, then typ, then fast. With two
# corners in one session the fast view takes the slow clock-to-output, which
# hides hold misses at the parent, so each session loads one corner only.
# HOR_MODE=func or shift writes that mode's SDC instead, in a session of its
# own, since the Liberty model below drops the driving cells.

source flow/settings.tcl
source flow/rvt.tcl

# The flow itself times SS and FF only; the typical view is for the parent.
dict set corner_tag typ TT

set corner $::env(HOR_CORNER)
set out    $build/views
file mkdir $out

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_rvt_libraries $corner
read_db $build/final/$design.odb
read_spef $build/final/$design.spef

# ----------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------

# Each mode's constraints are read as sign-off reads them, unchanged, with
# their driving cells and loads. The SPEF is read again after the SDC, so
# that the reference registers of the port budgets are chosen on the
# extracted clock tree.
set sdc_shift [expr {[info exists ::env(HOR_SDC_SHIFT)] ? $::env(HOR_SDC_SHIFT) : "constraints/hor_shift.sdc"}]

if {[info exists ::env(HOR_MODE)]} {
    set mode $::env(HOR_MODE)
    set mode_sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
    unset ::hor_flow
    set ::clock_tree_built 1
    read_constraints $mode_sdc
    read_spef $build/final/$design.spef
    write_sdc -no_timestamp $out/${design}_$mode.sdc
    exit
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

# The model is written from the functional constraints without their driving
# cells: write_timing_model counts a clock port's driving cell into every arc,
# about 25 ps, which would make hold at the parent look better than it is.
unset ::hor_flow
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints $sdc_func
read_spef $build/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner ne [lindex $corners 0]} {
    exit
}

# ----------------------------------------------------------------
# Netlist and SPEF
# ----------------------------------------------------------------

# The remaining views do not depend on the corner and are written with the
# first one.
file copy -force $build/final/$design.v    $out/$design.v
file copy -force $build/final/$design.spef $out/$design.spef

# ----------------------------------------------------------------
# LEF
# ----------------------------------------------------------------

# The outline is the L: the bounding square less the notch, which the
# database covers with its one hard placement blockage. An OVERLAP polygon
# gives the L, and the obstructions cover the L alone on every layer the
# block uses, with each pin shape cut out, so that the parent can place its
# pattern-table block in the notch and reach the pins from there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
set side_x  [$die xMax]
set side_y  [$die yMax]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

proc um {value} {
    global dbu
    return [format %.4f [expr {$value / double($dbu)}]]
}

# Rectangles {x1 y1 x2 y2} left of rects once cut is taken out.
proc subtract {rects cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set left {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend left $rect
            continue
        }
        if {$cx1 > $x1} { lappend left [list $x1 $y1 $cx1 $y2] }
        if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
        set mx1 [expr {max($x1, $cx1)}]
        set mx2 [expr {min($x2, $cx2)}]
        if {$cy1 > $y1} { lappend left [list $mx1 $y1 $mx2 $cy1] }
        if {$cy2 < $y2} { lappend left [list $mx1 $cy2 $mx2 $y2] }
    }
    return $left
}

set outline [list [list 0 0 $side_x $notch_y] [list 0 $notch_y $notch_x $side_y]]
set obstructions {}
foreach layer $block_layers {
    dict set obstructions $layer $outline
}

set lef [open $out/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um $side_x] BY [um $side_y] ;"
puts $lef "  SYMMETRY X Y ;"

set bterms {}
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $lef "      LAYER $layer ;"
            puts $lef "        RECT [join [lmap value $rect { um $value }]] ;"
            if {[dict exists $obstructions $layer]} {
                dict set obstructions $layer [subtract [dict get $obstructions $layer] $rect]
            }
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# OVERLAP comes last: the kit's technology LEF leaves that layer out, and
# OpenROAD's reader drops the rest of an OBS section after an unknown layer.
puts $lef "  OBS"
dict for {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
        puts $lef "      RECT [join [lmap value $rect { um $value }]] ;"
    }
}
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap value [list 0 0 $side_x 0 $side_x $notch_y $notch_x $notch_y $notch_x $side_y 0 $side_y] { um $value }]] ;"
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
