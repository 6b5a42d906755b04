# ----------------------------------------------------------------
# grt.tcl    Global route and repair on routed parasitics
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
load_kit

set out $build/grt
file mkdir $out
file delete $out/summary.txt

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------

# Capacity held back for the detailed router, most on M2 where the cell pins
# crowd. The upper layers keep nearly all of theirs: the record buses of lanes
# 10 to 15 turn east over the southwest corner of the west bank there, and
# at 0.15 to 0.2 that corner overflowed once hold buffers were added.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

pin_access

# Global route stops with an error where overflow remains.
proc route_globally {report} {
    tee -file $report [list global_route -congestion_iterations 100 -congestion_report_file [file rootname $report].rpt -verbose]
}
route_globally $out/congestion.txt

estimate_parasitics -global_routing
timing_summary $out/summary.txt "after global route, before repair"

# ----------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------

# Each repair ends with a legal placement and a new global route. An
# incremental route of the nets that legalization moved took over 15 minutes
# here, against under one minute for the whole design.
proc settle {report} {
    detailed_placement
    route_globally $report
    estimate_parasitics -global_routing
}

# Slew and load are repaired with a 20% margin: two nets that met the limit
# on global-route parasitics were 0.2 to 14% over it once extracted.
repair_design -slew_margin 20 -cap_margin 20
settle $out/congestion_design.txt

repair_timing -setup -repair_tns 100

# Hold takes the kit's delay cells, as after the tree. Its margin is 15 ps:
# with 10, extraction after detailed routing left two endpoints at -1.8 and
# -1.5 ps at FF. Legalizing the new cells and routing again took up to
# 12 ps back, so a second round repairs what that left. As after the tree,
# a delay cell may not take a load's setup slack below 40 ps.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_main]
unset_dont_use $delay_cells
foreach round {1 2} {
    repair_timing -hold -hold_margin 15 -setup_margin 40
    settle $out/congestion_timing.txt
}
set_dont_use $delay_cells

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so a violation here means
# that the rules were changed.
if {[check_antennas -report_file $out/antennas.txt]} {
    error "antenna violations after global route"
}

check_placement -verbose
global_connect
check_supplies
check_constraints

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

timing_summary $out/summary.txt "after repair"

# Usage and overflow of the last route, from its congestion table
set file [open $out/congestion_timing.txt]
regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+ /\s+\d+ /\s+(\d+)} [read $file] -> usage overflow
close $file
set summary [open $out/summary.txt a]
puts $summary [format "%-28s %10.2f" "global route usage (%)" $usage]
puts $summary [format "%-28s %10d"   "global route overflow"  $overflow]
close $summary
port_register_skew $out/summary.txt "port registers" 30
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.txt
report_cell_usage -verbose -file $out/cells.txt
