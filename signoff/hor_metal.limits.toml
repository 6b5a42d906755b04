# ------------------------------------------------------------------
# hor_metal.limits.toml    Rombowline-HOR metal-only change, base
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                  # the requirements' estimate; sign-off allows 1.5 times it

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176           # crossings and asynchronous inputs: one core_clk period

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176         # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5           # 400 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0          # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = ["rec_*", "bnd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.494]
output_ns = [0.0, 0.530]       # desc_ready, as the record links' ready

[[timing.port]]
name      = ["hit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]       # hit_ready, as the record links' inputs
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------
# Ports, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Drivers and loads, every mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Power for IR analysis
# ------------------------------------------------------------------

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram7_64x256    = 3.0
fakeram_32x46      = 0.5

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_hit_rate"              # FIGURE hit_rate, workload run
min    = 0.99

[[goal]]
figure = "bench_max_record_latency"    # FIGURE record_latency, in core_clk edges
max    = 8

[[goal]]
figure = "bench_hit_rate_uneven"       # FIGURE hit_rate_uneven, uneven-block run
min    = 0.99

# ------------------------------------------------------------------
# Power and hold margin, release 1.1
# ------------------------------------------------------------------

[[goal]]
figure = "power_mw"                    # workload at TT; release 1.0 gave 130.5 with ungated SRAM clocks
max    = 70.0

[[goal]]
figure = "hold_slack_ns"               # worst over modes and corners; a parent's flat timing reads 4 to 6 ps worse
min    = 0.006

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                # bounding square of side 177.12 um, notch included
max    = 31372
