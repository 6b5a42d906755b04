# ----------------------------------------------------------------
# move_signal_wire.tcl    Copy of a design with one signal wire moved
# ----------------------------------------------------------------

# The first routed two-pin signal net outside the change whose wire has no
# junction or patch is drawn again one track to the east.
# compare_wires must fail the copy against its start.

read_db $::env(HOR_ODB)
set block [ord::get_db_block]

set channel [open $::env(HOR_CHANGED)]
set changed [split [read $channel] \n]
close $channel

# The steps of a wire, or {} if it branches
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend steps [list path [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point {*}[lrange [$decoder getPoint] 0 2]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend steps [list via [$decoder getVia]]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_RULE {
            } \
            default {
                return {}
            }
    }
    return $steps
}

set moved ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] != 2 || [$net getName] in $changed} continue
    set steps [wire_steps [$net getWire]]
    if {![llength $steps]} continue

    set shift [[[ord::get_db_tech] findLayer M2] getPitch]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set values [lrange $step 1 end]
        switch [lindex $step 0] {
            path     { $encoder newPath [lindex $values 0] ROUTED }
            point    { $encoder addPoint [expr {[lindex $values 0] + $shift}] {*}[lrange $values 1 end] }
            tech_via { $encoder addTechVia [lindex $values 0] }
            via      { $encoder addVia [lindex $values 0] }
        }
    }
    $encoder end
    set moved [$net getName]
    break
}
if {$moved eq ""} {
    error "no two-pin net without junctions was found"
}
puts "$moved is drawn again [expr {$shift / 1000.0}] um to the east"

file mkdir [file dirname $::env(HOR_BROKEN)]
write_db $::env(HOR_BROKEN)
