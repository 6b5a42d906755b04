# ----------------------------------------------------------------
# fix.tcl    Slew repair on the routed design
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source eco/reports.tcl
if {[info exists ::env(HOR_THREADS)]} {
    set threads $::env(HOR_THREADS)
}
load_kit

set out $build/fix
file mkdir $out
if {![info exists ::env(HOR_FIX_STEP)]} {
    file delete $out/summary.txt
}

read_db $build/drt/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Parasitics of the routed design
# ----------------------------------------------------------------

# Extraction rewrites the wire of every net in memory. It joins the router's
# segments into trees, changes their end extensions and drops the patches,
# and a detailed route after it meets DRC faults and broken connectivity on
# nets that the repair never touched. The routed wires are therefore
# extracted in a session of their own (HOR_FIX_STEP=extract), and the repair
# session reads the database as routed with that SPEF.
if {[info exists ::env(HOR_FIX_STEP)] && $::env(HOR_FIX_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/routed.spef
    exit
}
if {![file readable $out/routed.spef]} {
    error "no extracted SPEF of the routed design in $out"
}

proc read_parasitics {file} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $file
    }
}

# ----------------------------------------------------------------
# Timing as sign-off sees it
# ----------------------------------------------------------------

# The SPEF is read again after the SDC, as in the final stage.
unset ::hor_flow
set ::clock_tree_built 1
read_parasitics $out/routed.spef
read_constraints $sdc_func
read_parasitics $out/routed.spef
timing_summary $out/summary.txt "routed, before repair"
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical_before.txt

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Wire of each routed net, by the length of its encoding and its ends
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set size [$wire length]
    set ends {}
    foreach index [list 0 1 2 3 [expr {$size - 4}] [expr {$size - 3}] [expr {$size - 2}] [expr {$size - 1}]] {
        if {$index >= 0 && $index < $size} { lappend ends [$wire getData $index] }
    }
    return [list $size {*}$ends]
}
set signatures {}
foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
}

# ----------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------

# Extraction of the routed wires put the far loads of a long net of 44 loads
# at 329 ps of slew at SS and 335 ps at FF, over the 320 ps limit, where the
# global-route estimate had met it with a 20% margin. Such nets get buffers
# here, with a 10% margin on the extracted wires.
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added $inst }
}

# ----------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------

# Decap and fill stand in every gap of the rows. Each new cell goes to the
# free place nearest it within 8 rows, where free means covered by nothing
# but spacers, and the spacers under it are removed (the late change's
# place_in_rows). detailed_placement is not used: in this OpenROAD it
# leaves the instance table's free list broken once spacers have been
# destroyed, and the final stage's filler_placement then dropped 745
# instances from the name table, so that the SPEF could not be read back.
# The gaps that the removed spacers leave are closed here with plain fill,
# so the final stage finds none.
set cleared [place_in_rows $added 8]
set fill_masters [lmap name [list FILLER_ASAP7_75t_$vt_main FILLERxp5_ASAP7_75t_$vt_main] { [ord::get_db] findMaster $name }]
set filled [fill_row_gaps FIX_FILL_ $fill_masters]
check_placement -verbose

# ----------------------------------------------------------------
# Global route of the split nets
# ----------------------------------------------------------------

# Only the nets on the new cells lose their wires. Every other net keeps its
# wire and its guides, and the detailed router leaves it in place.
set rerouted {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

# A net without wire or guides stops the stage here and not in the detailed
# router's first pass.
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![dict exists $rerouted [$net getName]]} {
        error "net [$net getName] has lost its wire"
    }
    if {![llength [$net getGuides]]} {
        error "net [$net getName] has no route guides"
    }
}

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

# The router holds the clock nets to the double spacing of their CTS rule,
# which the routed design misses at a few hundred places near clock pins
# and rails although its own route reported them clean. In its first passes
# it may not move a routed net, and a later pass that does stops on a pin
# whose access points lie outside its window (DRT-1231). The rule is lifted
# for this route, which then holds those nets to the LEF spacing as sign-off
# does, and put back afterwards. The router writes the wires of those nets
# again without the rule, so each keeps a copy of its own wire.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set rules $net [list $rule $copy]
    $net setNonDefaultRule NULL
}

# Shapes of a wire, without its rule references and width flags
proc wire_geometry {wire} {
    set geometry {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        if {$opcode == 3} continue
        lappend geometry $opcode [$wire getData $index]
    }
    return $geometry
}

set_thread_count $threads
detailed_route \
    -output_drc           $out/drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

# A clock net that the router moved stops the stage, since the tree stays
# as routed.
dict for {net kept} $rules {
    lassign $kept rule copy
    $net setNonDefaultRule $rule
    if {[wire_geometry [$net getWire]] ne [wire_geometry $copy]} {
        error "clock net [$net getName] was rerouted"
    }
    # The router's wire is destroyed first, so that no wire without a net
    # stays in the database.
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}

set markers [detailed_route_num_drvs]
if {$markers} {
    error "$markers DRC markers after the detailed route"
}

set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
if {$open} {
    error "$open nets without a wire after the detailed route"
}

# Nets whose wire the router changed, the split nets and their neighbours
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $net]} { incr changed }
}

global_connect
check_supplies

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Fresh extraction of the repaired design, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_parasitics $out/$design.spef
timing_summary $out/summary.txt "after repair and route"
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical_after.txt

set summary [open $out/summary.txt a]
puts $summary [format "%-28s %10d" "buffers added"          [llength $added]]
puts $summary [format "%-28s %10d" "spacer cells removed"   $cleared]
puts $summary [format "%-28s %10d" "fill cells placed"      $filled]
puts $summary [format "%-28s %10d" "nets rerouted"          [dict size $rerouted]]
puts $summary [format "%-28s %10d" "nets with changed wire" $changed]
puts $summary [format "%-28s %10d" "DRC markers"            $markers]
close $summary

report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.txt
