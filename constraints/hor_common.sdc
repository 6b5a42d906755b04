# ----------------------------------------------------------------
# hor_common.sdc    Ports, derates and crossings of both modes
# ----------------------------------------------------------------

# Units are ps and fF, as the kit's Liberty.

# ----------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM masters have a typical view only, so they take twice the cells' derate.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------
# Register bridge between hclk and core_clk
# ----------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends on a 2-flop
# synchronizer or on a register that the handshake holds stable, so it is bounded
# by one core_clk period and has no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------

# core_rst_n asserts asynchronously at any time and is released through the
# reset synchronizer, so its paths are bounded by one core_clk period and have
# no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers. Chain 15 of
# the scan ports is on hclk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus  [at_mean_arrival hclk]

# Record and boundary links
set ports [get_ports {rec_valid* rec_data* bnd_valid bnd_data* bnd_slot* bnd_part*}]
set_input_delay  {*}$core -max $budget(record_in) $ports
set_input_delay  {*}$core -min 0 $ports
set ports [get_ports {rec_ready* bnd_ready}]
set_output_delay {*}$core -max $budget(record_out) $ports
set_output_delay {*}$core -min 0 $ports

# Descriptor link
set ports [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core -max $budget(descriptor_in) $ports
set_input_delay  {*}$core -min 0 $ports
set ports [get_ports desc_ready]
set_output_delay {*}$core -max $budget(descriptor_out) $ports
set_output_delay {*}$core -min 0 $ports

# Hit link
set ports [get_ports hit_ready]
set_input_delay  {*}$core -max $budget(hit_in) $ports
set_input_delay  {*}$core -min 0 $ports
set ports [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core -max $budget(hit_out) $ports
set_output_delay {*}$core -min 0 $ports

# AHB-Lite, with hresetn, which the AHB system releases synchronously to hclk
set ports [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay  {*}$bus -max $budget(ahb) $ports
set_input_delay  {*}$bus -min 0 $ports
set ports [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$bus -max $budget(ahb) $ports
set_output_delay {*}$bus -min 0 $ports

# Core reset and test controls
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set ports [get_ports [concat core_rst_n scan_en test_mode [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]]
set_input_delay  {*}$core -max $budget(other) $ports
set_input_delay  {*}$core -min 0 $ports
set ports [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_output_delay {*}$core -max $budget(other) $ports
set_output_delay {*}$core -min 0 $ports
set ports [get_ports {scan_in[15]}]
set_input_delay  {*}$bus -max $budget(other) $ports
set_input_delay  {*}$bus -min 0 $ports
set ports [get_ports {scan_out[15]}]
set_output_delay {*}$bus -max $budget(other) $ports
set_output_delay {*}$bus -min 0 $ports
