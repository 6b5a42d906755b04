# ----------------------------------------------------------------
# route.tcl    Detailed route of the nets that the late change moved
# ----------------------------------------------------------------

# Run as HOR_ECO_STAGE=route on the pins step's database, and as
# HOR_ECO_STAGE=hold on the hold step's, each of which leaves the nets to
# route without wire and with new guides, listed in rerouted.txt.

source flow/settings.tcl
source eco/reports.tcl
set threads [expr {[info exists ::env(HOR_THREADS)] ? $::env(HOR_THREADS) : 4}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

set stage $::env(HOR_ECO_STAGE)
set input $::env(HOR_ECO_INPUT)
set out   $build/$stage
file mkdir $out
file delete $out/route.txt

read_db $input/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------

set channel [open $input/rerouted.txt]
set rerouted [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# A net without wire or guides stops the step here and not in the
# detailed router's first pass.
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [$net getName] ni $rerouted} {
        error "net [$net getName] has lost its wire"
    }
    if {![llength [$net getGuides]]} {
        error "net [$net getName] has no route guides"
    }
}

set snapshot [wire_snapshot]

# ----------------------------------------------------------------
# Clock wires held fixed
# ----------------------------------------------------------------

# The late change keeps the clock tree as routed. A net whose wire is marked
# FIXED is a fixed shape to the detailed router, which routes around it and
# never rips it up; a ROUTED clock wire beside a rerouted net may be moved
# (the first route on the release 1.1 base moved port_balance_clock_29 next
# to the hit registers). The router reads the mark from the first path of a
# wire, so each clock wire is written again as a one-point FIXED path
# followed by its own encoding, and after the route each net gets its own
# wire back, unless the router changed it, which the check below reports.
#
# The router also holds the clock nets to the double spacing of their CTS
# rule. Reading a routed database, it loses the taper mark of the segments
# that it drew at the LEF spacing beside pins, and then judges those at
# double spacing: a few hundred faults near clock pins on M1 and M2 that the
# route which drew them did not have (the late change's record gives the
# source). The rule is lifted for this route, which then holds those nets to
# the LEF spacing as sign-off does, and put back afterwards.
proc hold_fixed {net copy} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $copy
    set layer ""
    set point ""
    while {$point eq ""} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            error "wire of [$net getName] has no point"
        }
        if {$opcode in {0 1 2} && $layer eq ""} { set layer [$decoder getLayer] }
        if {$opcode in {4 5}} { set point [lrange [$decoder getPoint] 0 1] }
    }
    odb::dbWire_destroy [$net getWire]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer FIXED
    $encoder addPoint {*}$point
    $encoder end
    $wire append $copy
    $decoder begin $wire
    $decoder next
    if {[$decoder getWireType] ne "FIXED"} {
        error "wire of [$net getName] could not be marked FIXED"
    }
}

# A metal-only change holds every net but its own, signal nets too.
set hold_all [expr {[info exists ::env(HOR_HOLD_ALL)] && $::env(HOR_HOLD_ALL)}]
set routing [dict create]
foreach name $rerouted { dict set routing $name 1 }

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routing [$net getName]]} continue
    if {!$hold_all && [$net getSigType] ne "CLOCK"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    hold_fixed $net $copy
    dict set held $net [list $rule $copy [wire_geometry [$net getWire]]]
}

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

# A step that added nothing leaves the router out.
set start [clock seconds]
if {[llength $rerouted]} {
    wait_for_memory 24
    set_thread_count $threads
    detailed_route \
        -output_drc           $out/drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1
}
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Each held net whose wire the router left as it was gets its own wire back,
# the router's copy being destroyed first, so that no wire without a net
# stays in the database.
set restored 0
dict for {net kept} $held {
    lassign $kept rule copy geometry
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    if {[wire_geometry [$net getWire]] eq $geometry} {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
        incr restored
    }
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# The clock tree stays as routed: a clock net whose wire the router changed
# stops the step.
lassign [changed_wires $snapshot] clock_changed signal_changed
set channel [open $out/changed_nets.txt w]
foreach name $clock_changed { puts $channel "clock $name" }
foreach name $signal_changed {
    puts $channel "[expr {$name in $rerouted ? "rerouted" : "neighbour"}] $name"
}
close $channel

set markers [expr {[llength $rerouted] ? [detailed_route_num_drvs] : 0}]
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
set neighbours 0
foreach name $signal_changed {
    if {![dict exists $routing $name]} { incr neighbours }
}

set summary [open $out/route.txt w]
puts $summary [format "%-32s %10d" "nets routed"                [llength $rerouted]]
puts $summary [format "%-32s %10d" "other signal nets changed"  $neighbours]
puts $summary [format "%-32s %10d" "[expr {$hold_all ? "nets" : "clock nets"}] held fixed" [dict size $held]]
puts $summary [format "%-32s %10d" "[expr {$hold_all ? "wires" : "clock wires"}] put back" $restored]
puts $summary [format "%-32s %10d" "clock nets changed"         [llength $clock_changed]]
puts $summary [format "%-32s %10d" "DRC markers"                $markers]
puts $summary [format "%-32s %10d" "nets without wire"          $open]
puts $summary [format "%-32s %10.1f" "detailed route (minutes)" $minutes]
close $summary

# A failed route keeps its database for a look at the markers.
if {[llength $clock_changed] || $markers || $open || ($hold_all && $neighbours)} {
    write_db $out/${design}_failed.odb
}
if {[llength $clock_changed]} {
    error "[llength $clock_changed] clock nets were rerouted, listed in $out/changed_nets.txt"
}
if {$hold_all && $neighbours} {
    error "$neighbours nets outside the change were rerouted, listed in $out/changed_nets.txt"
}
if {$markers} {
    error "$markers DRC markers after the detailed route"
}
if {$open} {
    error "$open nets without a wire after the detailed route"
}

global_connect
write_db $out/$design.odb

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# Extraction rewrites the wires in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
