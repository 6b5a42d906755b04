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
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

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
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_constraints

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing.txt
report_cell_usage -verbose -file $out/cells.txt
report_design_area > $out/utilization.txt

tee -file $out/congestion.txt -quiet [list global_route -allow_congestion -congestion_report_file $out/congestion.rpt]

# Utilization over the L-shaped core, whose notch corner lies one margin
# inside the notch blockage.
set dbu [$block getDbUnitsPerMicron]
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
puts $summary [format "%-32s %10.1f" "setup WNS, slow (ps)"          [sta::worst_slack -max]]
puts $summary [format "%-32s %10.1f" "setup TNS, slow (ps)"          [sta::total_negative_slack -max]]
puts $summary [format "%-32s %10d"   "cells (no taps, no macros)"    $cells]
puts $summary [format "%-32s %10.3f" "SLVT fraction of cells"        [expr {$slvt / double($cells)}]]
puts $summary [format "%-32s %10.1f" "L-shaped core (um2)"           $core_area]
puts $summary [format "%-32s %10.3f" "utilization of the core"       [expr {$cell_area / $core_area}]]
close $summary
