# ----------------------------------------------------------------
# alter_clock_wire.tcl    Copy of a design with one clock wire lengthened
# ----------------------------------------------------------------

# The net driven by the first cell on the core_clk port gets one more
# segment, one track long, on the layer and at the point where its wire
# begins. compare_clock_wires must fail the copy against the original.

read_db $::env(HOR_ODB)
set block [ord::get_db_block]

set first ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set first [$iterm getInst]
        break
    }
}
if {$first eq ""} {
    error "nothing is driven by core_clk"
}
set net "NULL"
foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "[$first getName] drives no routed net"
}

# Layer and first point of the wire
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_PATH} {
    if {$opcode == $odb::dbWireDecoder_END_DECODE} { error "[$net getName] has no path" }
}
set layer [$decoder getLayer]
while {[set opcode [$decoder next]] ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
    if {$opcode == $odb::dbWireDecoder_END_DECODE} { error "[$net getName] has no point" }
}
lassign [$decoder getPoint] x y

set pitch [$layer getPitch]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $pitch}] $y
} else {
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $pitch}]
}
$encoder end
puts "[$net getName] has a new [$layer getName] segment of $pitch at ($x, $y)"

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
