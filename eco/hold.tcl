# ----------------------------------------------------------------
# hold.tcl    Hold repair of the rerouted late-change database
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source flow/rvt.tcl
source eco/reports.tcl
set threads [expr {[info exists ::env(HOR_THREADS)] ? $::env(HOR_THREADS) : 4}]
load_kit
read_rvt_libraries

set out $build/hold_repair
file mkdir $out
file delete $out/summary.txt

read_db $build/route/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Timing on the routed parasitics
# ----------------------------------------------------------------

# The route step extracted its database after writing it. The flow's form
# of the functional constraints leaves scan_en free, so that the repair
# also sees the scan shift paths.
proc read_parasitics {} {
    global corners build design
    foreach corner $corners {
        read_spef -corner $corner $build/route/$design.spef
    }
}

set ::clock_tree_built 1
read_parasitics
read_constraints eco/hor_eco_func.sdc
read_parasitics
timing_summary $out/summary.txt "routed, before hold repair"

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $block_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}

# ----------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------

# Every cell in place is locked, so that legalization moves only the new
# delay cells.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

global_route -start_incremental

# The margin is the base's hold target at FF, which also covers the change
# that rerouting the split nets brings.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_main]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend added $inst }
}

# ----------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------

# Decap and fill stand in every gap of the rows, so each new cell takes the
# place of the spacers under its nearest free place. The final step fills
# what is left with plain fill.
set cleared [place_in_rows $added 8]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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

global_connect
check_supplies
write_db $out/$design.odb

set channel [open $out/rerouted.txt w]
puts $channel [join [lsort -dictionary [dict keys $rerouted]] \n]
close $channel

set masters {}
foreach inst $added {
    dict incr masters [[$inst getMaster] getName]
}
set summary [open $out/summary.txt a]
puts $summary [format "%-32s %10d" "delay cells added"      [llength $added]]
dict for {master count} $masters {
    puts $summary [format "  %-30s %10d" $master $count]
}
puts $summary [format "%-32s %10d" "spacer cells removed"   $cleared]
puts $summary [format "%-32s %10d" "nets to reroute"        [dict size $rerouted]]
close $summary
