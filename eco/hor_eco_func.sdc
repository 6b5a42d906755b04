# ----------------------------------------------------------------
# hor_eco_func.sdc    Functional mode constraints of the late change
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------

# Functional mode: reset synchronizers not bypassed
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the shift paths get hold repair. Its own
# paths matter only in scan shift, whose 10 ns period leaves them 6 ns after the
# 4 ns input budget, so the flow bounds them by that and not by core_clk.
if {[info exists ::hor_flow]} {
    set_max_delay 6000 -from [get_ports scan_en]
} else {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------

# The late change takes more of the period outside the block on the
# descriptor inputs and the hit outputs. Every other budget is the base's.
set budget(record_in)      470
set budget(record_out)     530
set budget(descriptor_in)  588
set budget(descriptor_out) 530
set budget(hit_in)         470
set budget(hit_out)        612
set budget(ahb)            1125
set budget(other)          470

source constraints/hor_common.sdc
