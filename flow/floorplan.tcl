# ----------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, taps and scan flops
# ----------------------------------------------------------------

source flow/settings.tcl
load_kit

set out $build/floorplan
file mkdir $out

read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc_func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# The core is an L: the bounding square of side S, less a margin m at every
# edge, with the northeast corner notched out 0.4 S wide and 0.35 S tall. At a
# utilization u of the core by cells and macros of area A:
#     (S - 2 m)^2 - 0.14 S^2 = A / u
#     S = (4 m + sqrt(16 m^2 - 3.44 (4 m^2 - A / u))) / 1.72
# S is rounded up to 1.08 um (20 sites, 4 rows) and the notch corner to 0.54 um.
# The outline was fixed at RTL freeze to the side that this gave then, so the
# side is now only checked against it and utilization takes up any change.
set margin $core_margin

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set keep        [expr {1.0 - $notch_width * $notch_depth}]
set side_exact  [expr {(4 * $margin + sqrt(16 * $margin**2 - 4 * $keep * (4 * $margin**2 - $core_needed))) / (2 * $keep)}]
set side        $die_side
if {1.08 * ceil($side_exact / 1.08) > $side + 1.08} {
    error [format "the cells need a side of %.2f um against the fixed %.2f um" $side_exact $side]
}
set notch_x     [expr {0.54 * round((1 - $notch_width) * $side / 0.54)}]
set notch_y     [expr {0.54 * round((1 - $notch_depth) * $side / 0.54)}]

set low  $margin
set high [expr {$side - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $side 0 $side $side 0 $side] \
    -core_area [list $low $low $high $low $high [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] $high $low $high]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($side - 2 * $margin)**2 - ($side - $notch_x) * ($side - $notch_y)}]
set report [open $out/size.txt w]
puts $report [format "%-28s %10.1f" "cell area (um2)"           $cell_area]
puts $report [format "%-28s %10.1f" "macro area (um2)"          $macro_area]
puts $report [format "%-28s %10.2f" "starting utilization"      $utilization]
puts $report [format "%-28s %10.1f" "core needed (um2)"         $core_needed]
puts $report [format "%-28s %10.2f" "side, exact (um)"          $side_exact]
puts $report [format "%-28s %10.2f" "side S (um)"               $side]
puts $report [format "%-28s %10.2f" "notch from x (um)"         $notch_x]
puts $report [format "%-28s %10.2f" "notch from y (um)"         $notch_y]
puts $report [format "%-28s %10.1f" "L-shaped core (um2)"       $core_area]
puts $report [format "%-28s %10.3f" "utilization of the core"   [expr {($cell_area + $macro_area) / $core_area}]]
close $report

# ----------------------------------------------------------------
# Notch
# ----------------------------------------------------------------

# The notch is kept for the cluster's pattern-table block: no cell, no wire.
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $side] [um $side]
foreach layer $block_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um $notch_x] [um $notch_y] [um $side] [um $side]
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Each SRAM is found by its master and named by its unit. Every pin of these
# masters is on the left edge, so MY turns the pins east and R0 west.
proc macros_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc lane_of {inst} {
    if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
        error "no lane number in [$inst getName]"
    }
    return $lane
}

# place_macro moves each macro a little, so that its pins lie on their tracks.
proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set lane_srams [macros_of fakeregfile_128x64]
set boundary_srams [macros_of fakeram7_64x256]
set index_srams [macros_of fakeram_32x46]
if {[llength $lane_srams] != 16 || [llength $boundary_srams] != 2 || [llength $index_srams] != 1} {
    error "expected 16 lane, 2 boundary and 1 index SRAMs"
}
set lane_sram {}
foreach inst $lane_srams {
    dict set lane_sram [lane_of $inst] $inst
}

set lane_width    8.36
set lane_height   33.6
set channel       20.0
set port_strip    8.0
set south_strip   14.0
set edge_gap      1.6

# West bank: lanes 0 to 9, two columns of five facing one channel, lane 0 at the north
set west_x       $port_strip
set east_x       [expr {$west_x + $lane_width + $channel}]
set bank_right   [expr {$east_x + $lane_width}]
set row_pitch    [expr {($side - 2 * $edge_gap - $lane_height) / 4}]
if {$row_pitch < $lane_height + 0.5} {
    error "west bank does not fit: row pitch $row_pitch um"
}
for {set row 0} {$row < 5} {incr row} {
    set y [expr {$side - $edge_gap - $lane_height - $row * $row_pitch}]
    place [dict get $lane_sram [expr {2 * $row}]]     $west_x $y MY
    place [dict get $lane_sram [expr {2 * $row + 1}]] $east_x $y R0
}

# South bank: lanes 10 to 15, three facing pairs, clock root in the gap to the west bank
set south_left   [expr {$bank_right + 11.3}]
set pair_width   [expr {2 * $lane_width + $channel}]
set pair_gap     [expr {($side - 2.0 - $south_left - 3 * $pair_width) / 2}]
if {$pair_gap < 1.0} {
    error "south bank does not fit: gap between pairs $pair_gap um"
}
for {set pair 0} {$pair < 3} {incr pair} {
    set x [expr {$south_left + $pair * ($pair_width + $pair_gap)}]
    place [dict get $lane_sram [expr {10 + 2 * $pair}]]     $x $south_strip MY
    place [dict get $lane_sram [expr {11 + 2 * $pair}]] [expr {$x + $lane_width + $channel}] $south_strip R0
}

# Boundary SRAMs: P and S face each other across the stitch unit
set boundary_width  33.25
set stitch_channel  36.5
set boundary_y      [expr {$south_strip + $lane_height + 6.4}]
lassign $boundary_srams prefix_sram suffix_sram
place $prefix_sram $south_left $boundary_y MY
place $suffix_sram [expr {$south_left + $boundary_width + $stitch_channel}] $boundary_y R0

# Index SRAM: at the inner corner of the L, pins toward the merge front
set index_width 6.08
place [lindex $index_srams 0] [expr {$notch_x - $index_width - 6.0}] [expr {$notch_y + 4.0}] R0

# ----------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------

# Soft blockages keep the placer out of the ends of each lane channel, where
# global routing would otherwise overflow.
proc mouth {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
}

set mouth_depth 5.0
set channel_left [expr {$west_x + $lane_width}]
mouth $channel_left [expr {$side - $edge_gap - $mouth_depth}] $east_x [expr {$side - $edge_gap}]
mouth $channel_left $edge_gap $east_x [expr {$edge_gap + $mouth_depth}]
for {set pair 0} {$pair < 3} {incr pair} {
    set left  [expr {$south_left + $pair * ($pair_width + $pair_gap) + $lane_width}]
    set right [expr {$left + $channel}]
    mouth $left $south_strip $right [expr {$south_strip + $mouth_depth}]
    mouth $left [expr {$south_strip + $lane_height - $mouth_depth}] $right [expr {$south_strip + $lane_height}]
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Pins are spread evenly over a span of an edge, alternating between two
# layers, each centred on a track of its layer.
proc on_track {layer coordinate axis} {
    global block tech dbu
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $origin}]
    set index [expr {round(($coordinate * $dbu - $origin) / double($pitch))}]
    return [expr {($origin + $index * $pitch) / double($dbu)}]
}

proc spread {names edge from to layers} {
    global side
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list 0 [on_track $layer $along y]] }
            east  { set location [list $side [on_track $layer $along y]] }
            south { set location [list [on_track $layer $along x] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc lane_pins {lane} {
    return [concat [list "rec_valid\[$lane\]" "rec_ready\[$lane\]"] [lrange [bus rec_data 1024] [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
}

# West edge, from the north: lanes 0 to 5, the boundary link, lanes 6 to 15
set west_pins {}
for {set lane 0} {$lane < 6} {incr lane} {
    lappend west_pins {*}[lane_pins $lane]
}
lappend west_pins bnd_valid bnd_ready {*}[bus bnd_slot 5] {*}[bus bnd_part 2] {*}[bus bnd_data 256]
for {set lane 6} {$lane < 16} {incr lane} {
    lappend west_pins {*}[lane_pins $lane]
}
spread $west_pins west [expr {$side - $edge_gap}] $edge_gap {M4 M6}

# East edge, just below the notch: hit link
set hit_pins [concat hit_valid hit_ready [bus hit_data 64]]
spread $hit_pins east [expr {$notch_y - 2.0}] [expr {$notch_y - 12.0}] {M4 M6}

# South edge, from the west: scan and test, core clock and reset, descriptor link, AHB-Lite
set scan_pins [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set clock_x   [expr {($bank_right + $south_left) / 2}]
spread $scan_pins south $edge_gap [expr {$clock_x - 6.0}] {M5 M7}
spread {core_rst_n core_clk} south [expr {$clock_x - 1.0}] $clock_x {M5 M7}
spread [concat desc_valid desc_ready [bus desc_data 64]] south [expr {$clock_x + 4.0}] [expr {$south_left + 0.3 * $pair_width * 3}] {M5 M7}
set ahb_pins [concat hclk hresetn hsel hwrite hready hreadyout hresp [bus htrans 2] [bus hsize 3] [bus haddr 12] [bus hwdata 32] [bus hrdata 32]]
spread $ahb_pins south [expr {$south_left + 0.35 * $pair_width * 3}] [expr {$side - 2 * $edge_gap}] {M5 M7}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] is not placed"
    }
}

# ----------------------------------------------------------------
# Taps
# ----------------------------------------------------------------

# Endcaps are taps too, so each row segment beside a macro carries its own.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 2 \
    -halo_width_y 2 \
    -row_min_width 2

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

source flow/scan_replace.tcl

# ----------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------

source flow/spares.tcl

# ----------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------

check_macros

write_db $out/$design.odb
