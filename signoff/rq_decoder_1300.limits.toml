# Florescence-RQD decoder block, speed grade 1300: the specification's limits with the core clock at 1.3 GHz

kind = "block"
kit = "asap7"

# planned size; the size check allows 1.5 times this
cells = 84000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 2.0, fakeram7_2048x39 = 1.0, fakeram_256x128 = 1.0, fakeram_256x64 = 1.0 }

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift mode
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# input stream, from the adjacent parser
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# output stream, to the DMA engine
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
load_ff = 10.0

# APB and status
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan chain ends in functional mode: half the period of the chain's clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload
[[goal]]
figure = "bench_peak_share_pct"
min = 33.34

# outline fixed at RTL freeze: die 369.522 x 296.460 um, 56% starting utilization, 5:4
[[goal]]
figure = "die_area_um2"
min = 109540
max = 109560
