# jollytail-fbc frame compressor: the specification's limits for the one level, fbc
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, per instance
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# configuration ring clock, functional, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# slice inputs, west edge, adjacent compositor
[[timing.port]]
name = "slice_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# compressed output, east edge, writeback DMA
[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scanout feedthrough, in on the north edge
[[timing.port]]
name = "ft_in_*"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scanout feedthrough, out on the south edge
[[timing.port]]
name = "ft_out_*"
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# configuration ring, east edge, on ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift: a quarter of the 10 ns shift period for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput: one pixel per lane per cycle, from the workload run
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

# outline frozen at RTL freeze: a 248.94 x 124.47 um die, 2:1, sized for 52%
# starting utilization at the first synthesis of the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 30986
