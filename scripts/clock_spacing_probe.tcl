# ----------------------------------------------------------------
# clock_spacing_probe.tcl    Spacing faults of a routed database read again
# ----------------------------------------------------------------

# A probe for the late change's record, not a check: it reads a routed
# database, counts the tapered wire segments of the nets that carry a
# non-default rule, runs the detailed router's DRC engine on the database as
# read (with the rules), and again with the rules lifted. Environment:
# HOR_ODB (routed database), HOR_OUT (folder for the two reports), and
# HOR_BOX, a window "x1 y1 x2 y2" in um for the DRC runs (the whole block
# took 32 GB). The router's DRC engine, run this way, applies no
# non-default spacing (it has no routing worker and tapers ruled nets by
# default), so the probe cannot show the faults that the router's re-read
# gives; the late change's record says why.

source flow/settings.tcl

set out $::env(HOR_OUT)
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(HOR_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Tapered segments
# ----------------------------------------------------------------

# DEF marks a wire segment of a net with a rule that the router drew at the
# default width and spacing with TAPER. The DEF is written to a scratch file
# and only the nets with a rule are counted.
set ruled {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set ruled [$net getName] 0 }
}
write_def $out/probe.def
set channel [open $out/probe.def]
set net ""
set tapers 0
set tapered_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net [string map {\\ {}} $name]
    }
    if {[string first TAPER $line] >= 0 && [dict exists $ruled $net]} {
        if {![dict get $ruled $net]} { incr tapered_nets }
        dict incr ruled $net
        incr tapers
    }
}
close $channel
file delete $out/probe.def

# ----------------------------------------------------------------
# DRC as read, and with the rules lifted
# ----------------------------------------------------------------

proc markers {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
    return $count
}

set dbu [$block getDbUnitsPerMicron]
set box [lmap value $::env(HOR_BOX) { expr {round($value * $dbu)} }]
set_thread_count 4
drt::check_drc -box $box -output_file $out/with_rules.rpt
set with_rules [markers $out/with_rules.rpt]

foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
drt::check_drc -box $box -output_file $out/rules_lifted.rpt
set lifted [markers $out/rules_lifted.rpt]

set summary [open $out/summary.txt w]
puts $summary [format "%-44s %8d" "nets with a non-default rule"           [dict size $ruled]]
puts $summary [format "%-44s %8d" "of them with TAPER segments in DEF"     $tapered_nets]
puts $summary [format "%-44s %8d" "TAPER segments"                         $tapers]
puts $summary [format "%-44s %8s" "DRC window (um)" $::env(HOR_BOX)]
puts $summary [format "%-44s %8d" "DRC markers, database as read"         $with_rules]
puts $summary [format "%-44s %8d" "DRC markers, rules lifted"             $lifted]
close $summary
