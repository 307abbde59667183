# Ellsworth-CFA four-lane derivative, ellsworth_cfa_x4: the specification's limits.
# Clocks, budgets, modes, layers and IR drop as for ellsworth_cfa; four pixel lanes.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                        # twice the planned 105,000 cells at four lanes

[limits]
ir_drop_pct = 3                       # static drop per rail

[routing]
top_layer = "Metal5"                  # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"        # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.5                    # bound on every crossing and asynchronous input

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.501                     # 133.3125 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                      # APB, 50 MHz, asynchronous to core
uncertainty_ns = [0.05, 0.6]

# Clocks in scan shift, 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]
optional = true                       # absent where a test clock mux feeds the APB domain from core_clk

# Drivers and loads of every port in every mode
[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 20

# Test ports, both modes
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0, 25]
output_pct = [0, 25]
optional = true                       # each mode holds some test ports constant

# Pixel input, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Field drives and table, east edge
[[timing.port]]
name = ["m_axis_*", "tbl_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

# APB, south edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Throughput, latency and table deadline, from the workload's FIGURE lines
[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 4.0                             # four pixels per clock, 3840 x 2160 at 60 Hz

[[goal]]
figure = "bench_max_pixel_latency_cycles"
max = 20

[[goal]]
figure = "bench_max_table_cycles"
max = 40000

# Outline fixed at the derivative's RTL freeze: die 2426.88 x 1617.84 um, 3:2
[[goal]]
figure = "die_area_um2"
max = 3926304
