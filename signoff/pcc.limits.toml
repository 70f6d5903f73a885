# Paired-carrier echo canceller, flat on ASAP7

kind = "block"
kit = "asap7"

# planned size about 50,000 cells, corrected to about 100,000 by the first synthesis at NUM_TAPS = 6;
# the synthesized count is held to 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated memory power for the drop analysis, at the slow corner
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 4.0, fakeram_256x128 = 4.0 }

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.926
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, synchronous 2:1 with the core clock
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.852
uncertainty_ns = [0.008, 0.030]

# scan shift, both clock pins at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# received composite
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

# delayed reference
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.460]

# hop schedule
[[timing.port]]
name = ["hop_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# cancelled samples and lock
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# AXI4-Lite, on axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.930]
output_ns = [0.0, 0.930]

# every port: drive and load; any port not named above, in either mode (scan), 40% of its clock
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# cancellation depth reached within the first 2,048 samples of a dwell
[[goal]]
figure = "bench_cancellation_db"
min = 25.0

# outline fixed at RTL freeze: die 285.12 x 178.20 um at 53% starting utilization, aspect 1.6
[[goal]]
figure = "die_area_um2"
max = 50809
