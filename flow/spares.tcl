# ----------------------------------------------------------------
# spares.tcl    Spare cell groups in the base layers
# ----------------------------------------------------------------

source flow/spare_plan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------

# Macros with their halo, the notch and its floor rows, and the channel
# mouths, each as a box in database units.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($spare_macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area [spare_floor_keepout] {
    lappend keepouts [lmap value $area { expr {round($value * $dbu)} }]
}

# ----------------------------------------------------------------
# Free spans of each row
# ----------------------------------------------------------------

# Taps and endcaps are the only placed cells at this point.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# The free spans of a row segment from x0 to x1 at height y.
proc free_spans {y x0 x1} {
    global taken keepouts row_height
    set cuts {}
    if {[dict exists $taken $y]} { set cuts [dict get $taken $y] }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$by1 > $y && $by0 < $y + $row_height} { lappend cuts [list $bx0 $bx1] }
    }
    set spans {}
    set left $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c1 <= $left} continue
        if {$c0 > $left} { lappend spans [list $left [expr {min($c0, $x1)}]] }
        set left [expr {max($left, $c1)}]
        if {$left >= $x1} break
    }
    if {$left < $x1} { lappend spans [list $left $x1] }
    return $spans
}

proc intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set lo [expr {max([lindex $a 0], [lindex $b 0])}]
            set hi [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$hi > $lo} { lappend result [list $lo $hi] }
        }
    }
    return $result
}

# ----------------------------------------------------------------
# Group placement
# ----------------------------------------------------------------

# Each group takes two abutting rows. The lower row's cells and the upper
# row's cells start at the same site.
proc row_width {kinds} {
    global db site_width
    set width 0
    foreach kind $kinds {
        incr width [[$db findMaster [spare_master $kind]] getWidth]
    }
    return $width
}

set group_width [expr {max([row_width $spare_lower_row], [row_width $spare_upper_row])}]

proc best_site {gx gy} {
    global rows row_height site_width group_width
    set best {}
    dict for {y segments} $rows {
        set above [expr {$y + $row_height}]
        if {![dict exists $rows $above]} continue
        set lower {}
        foreach segment $segments { lappend lower [free_spans $y {*}[lrange $segment 0 1]] }
        set upper {}
        foreach segment [dict get $rows $above] { lappend upper [free_spans $above {*}[lrange $segment 0 1]] }
        foreach span [intersect [concat {*}$lower] [concat {*}$upper]] {
            lassign $span lo hi
            set lo [expr {$site_width * int(ceil($lo / double($site_width)))}]
            if {$hi - $lo < $group_width} continue
            set x [expr {$gx - $group_width / 2}]
            set x [expr {min(max($x, $lo), $hi - $group_width)}]
            set x [expr {$site_width * int(floor($x / double($site_width)))}]
            if {$x < $lo} { set x [expr {$x + $site_width}] }
            set distance [expr {hypot($x + $group_width / 2 - $gx, $above - $gy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

proc row_orient {y x} {
    global rows
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $orient }
    }
    error "no row at $x $y"
}

# ----------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------

set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

set supplies [dict create]
foreach {pin type} {VDD POWER VSS GROUND} {
    set net [$block findNet $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $pin]
        $net setSpecial
        $net setSigType $type
    }
    dict set supplies $pin $net
}

proc place_cell {name kind x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster [spare_master $kind]] $name]
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::group_cells $inst
    return $inst
}

set report [open $build/floorplan/spares.txt w]
puts $report [format "%-6s %-8s %8s %8s %8s %8s %8s  %s" group clock grid_x grid_y x y moved cells]
set group 0
set cells 0
set plan {}
foreach point [spare_grid] {
    lassign $point gx gy clock
    set best [best_site [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]]
    if {$best eq ""} { error "no free rows for the spare group at $gx $gy" }
    lassign $best distance x y

    # A half-pitch point on a macro is dropped: the full grid already covers
    # the nearest free rows.
    if {[lindex $point 3] eq "dense" && $distance > $spare_dense_reach * $dbu} {
        puts $report [format "%-6s %-8s %8.2f %8.2f  dropped, free rows %.2f um away" - $clock $gx $gy [expr {$distance / double($dbu)}]]
        continue
    }
    set prefix "spare_g$group"

    set ties [dict create]
    set index [dict create]
    set group_cells {}
    set row_y $y
    foreach kinds [list $spare_lower_row $spare_upper_row] {
        set cursor $x
        foreach kind $kinds {
            set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
            dict set index $kind [expr {$number + 1}]
            set inst [place_cell ${prefix}_${kind}_$number $kind $cursor $row_y]
            incr cursor [[$inst getMaster] getWidth]
            incr cells
            if {$kind in {tiehi tielo}} {
                set net [odb::dbNet_create $block ${prefix}_$kind]
                [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $net
                dict set ties $kind $net
            }
        }
        incr row_y $row_height
    }

    # Inputs go to the tie that makes each gate easiest to use in part:
    # high on AND-like inputs, low on OR-like ones.
    foreach inst $group_cells {
        regexp "^${prefix}_(\[a-z0-9\]+)_\\d+$" [$inst getName] -> kind
        if {$kind in {tiehi tielo}} continue
        if {$kind eq "dff"} {
            [$inst findITerm D] connect [dict get $ties tielo]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [dict get $ties [spare_tie $kind]]
        }
    }

    # A dont_touch cell refuses global_connect, so its supplies are joined first.
    foreach inst $group_cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $supplies $pin]} { $iterm connect [dict get $supplies $pin] }
        }
    }

    # Ties, tie nets and logic spares are kept from the tie and timing
    # repairs. The flops stay free, since the tree builder cannot take a
    # dont_touch sink.
    foreach inst $group_cells {
        if {![string match ${prefix}_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    dict for {kind net} $ties { $net setDoNotTouch 1 }
    puts $report [format "%-6d %-8s %8.2f %8.2f %8.2f %8.2f %8.2f  %d" $group $clock $gx $gy \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] \
        [llength [concat $spare_lower_row $spare_upper_row]]]

    lappend plan [list $group $gx $gy $clock [lindex $point 3]]

    # The group's own cells are taken for the next group.
    for {set yy $y} {$yy < $row_y} {incr yy $row_height} {
        dict lappend taken $yy [list $x [expr {$x + $group_width}]]
    }
    incr group
}
puts $report "groups $group"

# The floorplan check reads the plan back from the database.
odb::dbStringProperty_create $block spare_groups $plan
puts $report "cells  $cells"
close $report
