# ----------------------------------------------------------------
# pins.tcl    Hit pins to the notch floor, port buffers after them
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source flow/rvt.tcl
source eco/reports.tcl
set threads [expr {[info exists ::env(HOR_THREADS)] ? $::env(HOR_THREADS) : 4}]
load_kit
read_rvt_libraries

set out $build/pins
file mkdir $out
file delete $out/summary.txt $out/$design.spef

read_db $::env(HOR_BASE)/$design.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------
# Notch floor
# ----------------------------------------------------------------

# The notch is the one hard placement blockage, and its floor is the
# north-facing edge at its lower side.
set notch {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} {
    error "no notch blockage in the database"
}
set notch_x [$notch xMin]
set notch_y [$notch yMin]
set side    [[$block getDieArea] xMax]

# ----------------------------------------------------------------
# Hit pins in register order
# ----------------------------------------------------------------

# Each hit pin is ranked by the x of the logic behind its port buffer: for
# an output, the first cell upstream that is neither a buffer nor an
# inverter (the output register, whose scan flop has only QN, the gate of
# hit_valid, or the tie of a constant bit), and for hit_ready, the mean of
# the cells it feeds.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# A port's first cell is its buffer, or a hold delay cell that the flow
# put ahead of the buffer of an input.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc rank_x {bterm buffer} {
    if {[$bterm getIoType] eq "INPUT"} {
        set net [[lindex [signal_iterms $buffer out] 0] getNet]
        set xs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend xs [centre_x [$iterm getInst]] }
        }
        return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    set inst $buffer
    while {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
        set driver [driver_of [[lindex [signal_iterms $inst in] 0] getNet]]
        if {$driver eq "NULL"} break
        set inst $driver
    }
    return [centre_x $inst]
}

set hit_pins {}
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match hit_* [$bterm getName]]} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
        error "[$bterm getName] has no port buffer of its own"
    }
    set buffer [[lindex $iterms 0] getInst]
    lappend hit_pins [list [$bterm getName] [rank_x $bterm $buffer]]
    dict set port_buffers [$bterm getName] $buffer
}
if {[llength $hit_pins] != 66} {
    error "expected 66 hit pins, found [llength $hit_pins]"
}
set hit_pins [lmap entry [lsort -real -index 1 $hit_pins] { lindex $entry 0 }]

# ----------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------

# M5 alone carries the pins, one on every fourth track, so that each has
# free tracks on both sides for its via down. Slots are taken from the
# east end of the floor westward, and a slot is skipped where an M5 strap
# of the grid below it ends within reach: the strap's track cannot carry
# the pin's wire down.
set pin_layer   M5
set pin_width   0.024
set pin_length  0.084
set track_step  4
set east_gap    0.5
set strap_clear 0.1

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
            if {[$box yMax] < $notch_y - 10 * $dbu || [$box xMax] < $notch_x} continue
            lappend straps [list [expr {[$box xMin] - $strap_clear * $dbu}] [expr {[$box xMax] + $strap_clear * $dbu}]]
        }
    }
}

set grid   [$block findTrackGrid [$tech findLayer $pin_layer]]
set tracks [lsort -integer -decreasing [$grid getGridX]]
set limit  [expr {$side - $east_gap * $dbu}]
set slots  {}
set skip   0
foreach x $tracks {
    if {$x > $limit} continue
    if {$x < $notch_x} break
    if {$skip} { incr skip -1; continue }
    set clear 1
    foreach strap $straps {
        if {$x + $pin_width * $dbu / 2 > [lindex $strap 0] && $x - $pin_width * $dbu / 2 < [lindex $strap 1]} { set clear 0 }
    }
    if {!$clear} continue
    lappend slots $x
    set skip [expr {$track_step - 1}]
    if {[llength $slots] == [llength $hit_pins]} break
}
if {[llength $slots] != [llength $hit_pins]} {
    error "the notch floor holds [llength $slots] of [llength $hit_pins] hit pins"
}
set slots [lsort -integer $slots]

# Pins on the notch floor, with their top edge on it
set pin_y [expr {[um $notch_y] - $pin_length / 2}]
set pin_x {}
foreach name $hit_pins x $slots {
    place_pin -pin_name $name -layer $pin_layer -location [list [um $x] $pin_y] -pin_size [list $pin_width $pin_length]
    dict set pin_x $name $x
}

set report [open $out/pins.txt w]
puts $report [format "%-14s %-6s %10s %10s" pin layer x y]
foreach name $hit_pins {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[$box yMax] != $notch_y || [[$box getTechLayer] getName] ne $pin_layer} {
        error "$name is not on the notch floor"
    }
    puts $report [format "%-14s %-6s %10.3f %10.3f" $name $pin_layer [um [dict get $pin_x $name]] [um $notch_y]]
}
close $report

# ----------------------------------------------------------------
# Port buffers under their pins
# ----------------------------------------------------------------

# Each port buffer goes to the top row under its pin, so that the pin's net
# stays a short stub as in the base. The registers stay: a moved register
# would take its clock leaf net with it, and the tree is frozen.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $block_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
global_route -start_incremental

set top_row    {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x && ($top_row eq "" || [$box yMin] > [lindex $top_row 1])} {
        set top_row [list [$box xMax] [$box yMin]]
    }
}
lassign $top_row row_end row_y

# Decap and fill give way under each buffer, and the final step fills the
# gaps that the buffers leave with plain fill.
set moved {}
dict for {name buffer} $port_buffers {
    set width [[$buffer getMaster] getWidth]
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {min([dict get $pin_x $name] - $width / 2, $row_end - $width)}] $row_y
    lappend moved $buffer
}
set cleared [place_in_rows $moved 8]
check_placement -verbose

# ----------------------------------------------------------------
# Global route of the moved nets
# ----------------------------------------------------------------

# The nets on the moved buffers lose their wires and get new guides. Every
# other net keeps its wire.
set rerouted {}
foreach inst $moved {
    foreach iterm [signal_iterms $inst in] { dict set rerouted [[$iterm getNet] getName] [$iterm getNet] }
    foreach iterm [signal_iterms $inst out] { dict set rerouted [[$iterm getNet] getName] [$iterm getNet] }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ----------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------

# These figures are estimates for the whole design. The route step gives
# the extracted ones.
unset ::hor_flow
set ::clock_tree_built 1
read_constraints eco/hor_eco_func.sdc
set_wire_parasitics
estimate_parasitics -global_routing
timing_summary $out/summary.txt "func mode, global-route parasitics, after the pin move"
port_slacks $out/summary.txt "func mode, global-route parasitics, paths through the changed ports"

# Repair runs only where a path through the changed ports misses its new
# budget, so that the estimates do not start changes elsewhere.
set missed 0
foreach corner $corners {
    foreach selection {{-from {desc_valid desc_data* hit_ready}} {-to {hit_valid hit_data* desc_ready}}} {
        lassign $selection side ports
        set ends [find_timing_paths $side [get_ports $ports] -path_delay max -corner $corner -slack_max 0]
        if {[llength $ends]} { set missed 1 }
    }
}

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
if {$missed} {
    global_route -start_incremental
    set_dont_use $dont_use
    repair_design
    repair_timing -setup -skip_gate_cloning
    set placed {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} { lappend placed $inst }
    }
    incr cleared [place_in_rows $placed 8]
    check_placement -verbose
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
            set net [$iterm getNet]
            dict set rerouted [$net getName] $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    timing_summary $out/summary.txt "func mode, global-route parasitics, after repair"
    port_slacks $out/summary.txt "func mode, global-route parasitics, after repair"
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} { incr changed }
}

global_connect
check_supplies

write_db $out/$design.odb

set channel [open $out/rerouted.txt w]
puts $channel [join [lsort -dictionary [dict keys $rerouted]] \n]
close $channel

set summary [open $out/summary.txt a]
puts $summary [format "%-32s %10d" "hit pins moved"               [llength $hit_pins]]
puts $summary [format "%-32s %10d" "port buffers moved"           [llength $moved]]
puts $summary [format "%-32s %10d" "spacer cells removed"         $cleared]
puts $summary [format "%-32s %10d" "cells added or resized"       $changed]
puts $summary [format "%-32s %10d" "nets to reroute"              [dict size $rerouted]]
puts $summary [format "%-32s %10s" "repair run"                   [expr {$missed ? "yes" : "no"}]]
close $summary
