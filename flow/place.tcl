# ----------------------------------------------------------------
# place.tcl    Placement, scan stitch and timing repair
# ----------------------------------------------------------------

source flow/settings.tcl
load_kit

set out $build/place
file mkdir $out

read_db $build/pdn/$design.odb
read_constraints $sdc_func
set block [ord::get_db_block]

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# Routability mode is left off. Its estimate stayed near 1.1 in every round and
# it fell back to its first snapshot, while the global route after placement had
# no overflow. Without it global placement takes half the iterations.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------
# Scan chains and tie cells
# ----------------------------------------------------------------

source flow/scan_stitch.tcl

# One tie cell for each few loads, placed beside them.
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]

# ----------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
# The 50 ps of setup margin cover the spread of clock arrival about the mean
# that the tree gives the registers, so that the port paths stay met after it.
repair_timing -setup -setup_margin 50 -repair_tns 100

# ----------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

global_connect
check_supplies
estimate_parasitics -placement
check_constraints
set placed_wns [sta::worst_slack -max]
set placed_tns [sta::total_negative_slack -max]

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing.txt
report_cell_usage -verbose -file $out/cells.txt
report_design_area > $out/utilization.txt

# Worst endpoints: cell levels from the launching register, and the wire length
# as the sum of the distances from each driver to the next pin of the path.
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
    } else {
        lassign [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
    }
    return [list $x $y]
}

set dbu [$block getDbUnitsPerMicron]
set report [open $out/worst_paths.txt w]
puts $report [format "%8s %6s %8s %8s  %-44s %s" slack levels wire span startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set points [get_property $path_end points]
    set levels -1
    set wire 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set location [pin_location $pin]
        if {$previous ne ""} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        set previous ""
        if {[$pin is_driver]} {
            incr levels
            set previous $location
        }
    }
    set first [pin_location [get_property [lindex $points 0] pin]]
    set last  [pin_location [get_property [lindex $points end] pin]]
    set span  [expr {abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])}]
    puts $report [format "%8.1f %6d %8.1f %8.1f  %-44s %s" [get_property $path_end slack] [expr {max($levels, 0)}] \
        [expr {$wire / double($dbu)}] [expr {$span / double($dbu)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

tee -file $out/congestion.txt -quiet [list global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt]
set congestion [read [open $out/congestion.txt]]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $congestion -> usage overflow_h overflow_v overflow]} {
    error "no congestion figures in $out/congestion.txt"
}
estimate_parasitics -global_routing

# Utilization over the L-shaped core, whose notch corner lies one margin
# inside the notch blockage.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
set notch_area [expr {([$core xMax] - [$notch xMin] + $dbu * $core_margin) * ([$core yMax] - [$notch yMin] + $dbu * $core_margin)}]
set core_area  [expr {([$core dx] * [$core dy] - $notch_area) / double($dbu * $dbu)}]

set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-32s %10.1f" "setup WNS, slow (ps)"          $placed_wns]
puts $summary [format "%-32s %10.1f" "setup TNS, slow (ps)"          $placed_tns]
puts $summary [format "%-32s %10.1f" "global route setup WNS (ps)"   [sta::worst_slack -max]]
puts $summary [format "%-32s %10.1f" "global route setup TNS (ps)"   [sta::total_negative_slack -max]]
puts $summary [format "%-32s %10d"   "cells (no taps, no macros)"    $cells]
puts $summary [format "%-32s %10.3f" "SLVT fraction of cells"        [expr {$slvt / double($cells)}]]
puts $summary [format "%-32s %10.1f" "L-shaped core (um2)"           $core_area]
puts $summary [format "%-32s %10.3f" "utilization of the core"       [expr {$cell_area / $core_area}]]
puts $summary [format "%-32s %10.1f" "global route usage (%)"        $usage]
puts $summary [format "%-32s %10d"   "global route overflow"         $overflow]
close $summary
