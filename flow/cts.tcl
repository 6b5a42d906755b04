# ----------------------------------------------------------------
# cts.tcl    Clock trees and post-tree timing repair
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
load_kit

set out $build/cts
file mkdir $out
file delete $out/summary.txt

read_db $build/place/$design.odb
read_constraints $sdc_func
set block [ord::get_db_block]

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own and clock them
# early. Their clock pins leave the core_clk net here and join the register
# tree once it is built.
set clock_net  [[$block findBTerm core_clk] getNet]
set sram_pins  {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# Flops clocked straight from the port, with no clock gate between; the SRAMs
# join the tree beside the nearest of them.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
set free_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
        lappend free_flops $inst
    }
}

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------

# BUFx12 throughout, with trunks estimated on M5, whose resistance is a third
# of the platform's default clock wire.
set clock_buffer BUFx12_ASAP7_75t_$vt_main
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# ----------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------

# Each SRAM gets a buffer like the leaf buffer of its nearest free flop, fed
# from that leaf buffer's input, so that it is clocked with the registers.
proc distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set srams {}
foreach iterm $sram_pins {
    dict lappend srams [$iterm getInst] $iterm
}

set sram_report [open $out/sram_clocks.txt w]
dict for {sram pins} $srams {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest [lindex $free_flops 0]
    foreach flop $free_flops {
        if {[distance $flop $x $y] < [distance $nearest $x $y]} { set nearest $flop }
    }
    set leaf_net [[$nearest findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq ""} {
        error "no leaf buffer drives [$nearest getName]"
    }

    set name   [$sram getName]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_clock_buffer"]
    set net    [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $sram_report [format "%-40s beside %-40s from %s" $name [$nearest getName] [[[$leaf_buffer findITerm A] getNet] getName]]
}
close $sram_report

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which the
# SDC finds once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_func

report_clock_skew -setup > $out/clock_skew.txt
report_clock_latency >> $out/clock_skew.txt
timing_summary $out/summary.txt "after the tree, before repair"

# Sign-off holds port registers within 5% of the period or 30 ps of the mean on ASAP7.
set port_skew_limit 30
port_register_skew $out/summary.txt "port registers, before repair" $port_skew_limit
