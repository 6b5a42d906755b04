# ----------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan rules of the placed design
# ----------------------------------------------------------------

# Run from the repository root: openroad -exit scripts/check_floorplan.tcl.
# HOR_ODB names another database than the placed one.

source flow/settings.tcl
set odb [expr {[info exists ::env(HOR_ODB)] ? $::env(HOR_ODB) : "$build/place/$design.odb"}]
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set side  [$die dx]
set failures 0

proc fail {rule message} {
    global failures
    incr failures
    puts "FAIL $rule: $message"
}

proc pass {rule message} {
    puts "PASS $rule: $message"
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc layer_number {layer} {
    return [string range $layer 1 end]
}

# ----------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------

set expected [dict create utilization 0.52 notch_width 0.40 notch_depth 0.35 top_layer M7]
dict for {name value} $expected {
    if {[set $name] != $value} {
        fail settings "$name is [set $name], the floorplan targets $value"
    }
}
foreach range [list $signal_layers $clock_layers] {
    if {[layer_number [lindex [split $range -] end]] > 7} {
        fail layers "routing range $range goes above M7"
    }
}
pass settings "utilization $utilization, notch $notch_width x $notch_depth, routing to $top_layer"

# ----------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------

if {[$die dx] != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
    fail outline "the die is not a square at the origin"
}
set notch_x [expr {round(0.54 * $dbu * round((1 - $notch_width) * $side / (0.54 * $dbu)))}]
set notch_y [expr {round(0.54 * $dbu * round((1 - $notch_depth) * $side / (0.54 * $dbu)))}]
set notch [odb::Rect]
$notch init $notch_x $notch_y $side $side

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $side && [$box yMax] >= $side} {
        set hard 1
    }
}
if {!$hard} {
    fail notch "no hard placement blockage covers the notch"
}
foreach layer $block_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $side && [$box yMax] >= $side} {
            set covered 1
        }
    }
    if {!$covered} {
        fail notch "no routing blockage covers the notch on $layer"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} {
        fail notch "row [$row getName] enters the notch"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch]} {
        fail notch "[$inst getName] lies in the notch"
    }
}
pass notch "x from [expr {$notch_x / double($dbu)}] um, y from [expr {$notch_y / double($dbu)}] um"

# ----------------------------------------------------------------
# Utilization of the L-shaped core
# ----------------------------------------------------------------

set core [$block getCoreArea]
set margin [expr {round($core_margin * $dbu)}]
set core_area [expr {([$core dx] * [$core dy] - ([$core xMax] - $notch_x + $margin) * ([$core yMax] - $notch_y + $margin)) / double($dbu * $dbu)}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set placed [expr {$area / $core_area}]
if {$placed < $utilization || $placed > $utilization_max} {
    fail utilization [format "%.3f of the L-shaped core, outside %.2f to %.2f" $placed $utilization $utilization_max]
} else {
    pass utilization [format "%.3f of %.0f um2" $placed $core_area]
}

# ----------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------

# West: record and boundary links. East below the notch: hit link. South: the rest.
proc expected_side {name} {
    if {[regexp {^(rec_|bnd_)} $name]} { return west }
    if {[regexp {^hit_} $name]} { return east }
    return south
}

set layers [dict create west {M4 M6} east {M4 M6} south {M5 M7}]
set west_groups {}
set sides_wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        fail "pin side" "$name is not placed"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch [expected_side $name] {
        west  { set ok [expr {[$box xMin] == 0}] }
        east  { set ok [expr {[$box xMax] == $side && [$box yMax] <= $notch_y}] }
        south { set ok [expr {[$box yMin] == 0}] }
    }
    if {!$ok || $layer ni [dict get $layers [expected_side $name]]} {
        fail "pin side" "$name on $layer at ([$box xMin], [$box yMin]) is off its [expected_side $name] edge"
        incr sides_wrong
    }
    if {[regexp {^rec_\w+\[(\d+)\]} $name -> bit]} {
        set group [expr {$name eq "rec_data\[$bit\]" ? $bit / 64 : $bit}]
        dict lappend west_groups lane$group [$box yMin]
    } elseif {[regexp {^bnd_} $name]} {
        dict lappend west_groups boundary [$box yMin]
    }
}

# From the north: lanes 0 to 5, the boundary link, lanes 6 to 15
set order {lane0 lane1 lane2 lane3 lane4 lane5 boundary lane6 lane7 lane8 lane9 lane10 lane11 lane12 lane13 lane14 lane15}
set previous ""
foreach group $order {
    set low  [tcl::mathfunc::min {*}[dict get $west_groups $group]]
    set high [tcl::mathfunc::max {*}[dict get $west_groups $group]]
    if {$previous ne "" && $high >= $previous} {
        fail "pin side" "$group is not below the group before it on the west edge"
        incr sides_wrong
    }
    set previous $low
}
if {!$sides_wrong} {
    pass "pin side" "[llength [$block getBTerms]] pins on their edges, west in the planned order"
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Every SRAM pin is on the master's left edge. R0 keeps them west and MY turns
# them east; the strip in front of them must be free core for the channel.
set channel_min [expr {round(10.0 * $dbu)}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set counts {}
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
}
if {[lsort -stride 2 $counts] ne {fakeram7_64x256 2 fakeram_32x46 1 fakeregfile_128x64 16}} {
    fail macros "found $counts"
}
set turned 0
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "[$inst getName] is not fixed"
    }
    if {$orientation eq "R0"} {
        set front [odb::Rect]
        $front init [expr {[$box xMin] - $channel_min}] [$box yMin] [$box xMin] [$box yMax]
    } elseif {$orientation eq "MY"} {
        set front [odb::Rect]
        $front init [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_min}] [$box yMax]
    } else {
        fail orientation "[$inst getName] is $orientation, so its pins are not on a vertical edge"
        incr turned
        continue
    }
    set blocked [expr {[$front xMin] < [$core xMin] || [$front xMax] > [$core xMax]}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [$other getBBox]]} { set blocked 1 }
    }
    if {$blocked} {
        fail orientation "[$inst getName] ($orientation) has its pins against a macro or the edge"
        incr turned
    }
}
if {!$turned} {
    pass orientation "[llength $macros] macros face their channels"
}

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[layer_number [[$box getTechLayer] getName]] > 7} { incr high_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {$number > 7} { incr high_shapes }
            if {[$bterm getSigType] in {POWER GROUND} && $number != 7} {
                fail layers "supply pin of [$bterm getName] on M$number, not M7"
            }
        }
    }
}
if {$high_shapes} {
    fail layers "$high_shapes shapes above M7"
} else {
    pass layers "nothing above M7, supply pins on M7"
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Scan inputs and output ports reached from a net through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

set in_chain {}
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "core_clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail scan "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}] reaches [llength $loads] scan loads"
            incr chain_faults
            break
        }
        set load [lindex $loads 0]
        if {$load eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $load] || [dict exists $in_chain $load]} {
            fail scan "chain $chain runs into $load"
            incr chain_faults
            break
        }
        if {[clock_port $load] ne $clock} {
            fail scan "chain $chain ($clock) holds [$load getName] on [clock_port $load]"
            incr chain_faults
        }
        dict set in_chain $load $chain
        incr length
        set last $load
        set net [[$load findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {first_stage} [$last getName]]} {
        fail scan "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}

set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail scan "core_clk chains are unbalanced: $core_lengths"
    incr chain_faults
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [dict exists $in_chain $inst]} continue
    if {[string match DFFASRHQN* $master] || [regexp {\.first_stage(\\\[\d+\\\])?_reg$} [$inst getName]]} continue
    fail scan "[$inst getName] ($master) is in no chain"
    incr chain_faults
}
if {!$chain_faults} {
    pass scan "16 chains of $lengths flops"
}

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

source flow/spare_plan.tcl

set property [odb::dbStringProperty_find $block spare_groups]
set spare_faults 0
if {$property eq "NULL"} {
    fail spares "the database holds no spare plan"
    incr spare_faults
    set planned {}
} else {
    set planned [$property getValue]
}

# Cells by group and kind
set spare_cells [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    dict lappend spare_cells $group [list $kind $inst]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc inside_halo {x y} {
    global macro_boxes dbu spare_macro_halo
    set halo [expr {$spare_macro_halo * $dbu}]
    foreach box $macro_boxes {
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} { return 1 }
    }
    return 0
}

# Every grid point has its group, or is a half-pitch point on a macro.
set grid_groups [dict create]
foreach entry $planned {
    lassign $entry group gx gy clock pitch
    dict set grid_groups [format "%.2f %.2f" $gx $gy] $group
}
foreach point [spare_grid] {
    lassign $point gx gy clock pitch
    if {[dict exists $grid_groups [format "%.2f %.2f" $gx $gy]]} continue
    if {$pitch eq "dense" && [inside_halo [expr {$gx * $dbu}] [expr {$gy * $dbu}]]} continue
    fail spares "no group for the grid point ($gx, $gy)"
    incr spare_faults
}

# The driver of a net, as instance and pin
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set keepout_boxes {}
foreach area [spare_floor_keepout] {
    lappend keepout_boxes [lmap value $area { expr {round($value * $dbu)} }]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The input port behind a net, through buffers and hold delay cells
proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set centres {}
set spare_area 0.0
foreach entry $planned {
    lassign $entry group gx gy clock pitch
    if {![dict exists $spare_cells $group]} {
        fail spares "group $group at ($gx, $gy) has no cells"
        incr spare_faults
        continue
    }
    set members [dict get $spare_cells $group]

    # Mix
    set counts [dict create]
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        if {![dict exists $spare_masters $kind] || [[$inst getMaster] getName] ne [spare_master $kind]} {
            fail spares "[$inst getName] is a [[$inst getMaster] getName]"
            incr spare_faults
        }
    }
    dict for {kind count} $spare_mix {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} {
            fail spares "group $group holds $found $kind of $count"
            incr spare_faults
        }
    }

    # Place
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach member $members {
        set inst [lindex $member 1]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        set spare_area [expr {$spare_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        if {![$inst isFixed]} {
            fail spares "[$inst getName] is not fixed"
            incr spare_faults
        }
        foreach area $keepout_boxes {
            lassign $area kx0 ky0 kx1 ky1
            if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
                fail spares "[$inst getName] stands in the notch or under its floor"
                incr spare_faults
            }
        }
        foreach macro $macro_boxes {
            set halo [expr {$spare_macro_halo * $dbu}]
            if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
                [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
                fail spares "[$inst getName] stands in a macro halo"
                incr spare_faults
            }
        }
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    lappend centres [list $cx $cy]
    set reach [expr {$pitch eq "dense" ? $spare_dense_reach : 0.75 * $spare_pitch}]
    if {hypot($cx / $dbu - $gx, $cy / $dbu - $gy) > $reach} {
        fail spares "group $group stands [format %.1f [expr {hypot($cx / $dbu - $gx, $cy / $dbu - $gy)}]] um from its grid point ($gx, $gy)"
        incr spare_faults
    }

    # Ties, inputs, clocks and chains
    foreach member $members {
        lassign $member kind inst
        if {$kind in {tiehi tielo}} {
            set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            set net [$output getNet]
            if {![$inst isDoNotTouch] || $net eq "NULL" || ![$net isDoNotTouch] || [$net getName] ne "spare_g${group}_$kind"} {
                fail spares "[$inst getName] or its net is not a dont_touch tie"
                incr spare_faults
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$kind eq "dff"} {
                switch $pin {
                    D   { set good [expr {$net ne "NULL" && [$net getName] eq "spare_g${group}_tielo"}] }
                    SE  { set good [expr {[source_port $net] eq "scan_en"}] }
                    CLK { set good [expr {[clock_port $inst] eq $clock}] }
                    SI  { set good [dict exists $in_chain $inst] }
                    default { set good 0 }
                }
                if {!$good} {
                    fail spares "[$inst getName]/$pin is not [dict get {D tied SE {on scan_en} CLK "on $clock" SI {on a chain}} $pin]"
                    incr spare_faults
                }
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || [[$driver getInst] getName] ne "spare_g${group}_[spare_tie $kind]_0"} {
                fail spares "[$inst getName]/$pin is not tied by its group"
                incr spare_faults
            }
        }
    }
}

# Distance from every standard cell to the nearest group
set farthest 0.0
set total 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    set total [expr {$total + $nearest}]
    incr counted
}
if {!$spare_faults} {
    pass spares [format "%d groups, %d cells, %.1f um2; nearest group at most %.1f um from a cell (mean %.1f um over %d cells)" \
        [llength $planned] [llength [concat {*}[dict values $spare_cells]]] $spare_area \
        [expr {$farthest / $dbu}] [expr {$total / $counted / $dbu}] $counted]
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures in $odb"
    exit 1
}
puts "check_floorplan: all rules pass in $odb"
