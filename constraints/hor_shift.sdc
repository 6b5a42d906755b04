# ----------------------------------------------------------------
# hor_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------

# Scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: reset synchronizers follow their ports
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the tester holds the core reset off. Through the bypass it would
# otherwise reach every register under the one-period bound of the reset.
set_case_analysis 1 [get_ports core_rst_n]

# ----------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------

set budget(record_in)      4000
set budget(record_out)     4000
set budget(descriptor_in)  4000
set budget(descriptor_out) 4000
set budget(hit_in)         4000
set budget(hit_out)        4000
set budget(ahb)            4000
set budget(other)          4000

source constraints/hor_common.sdc
