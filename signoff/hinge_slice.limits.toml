# Hinge-MCE slice: the specification's limits for sign-off

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size. The planned size is about 50,000 cells;
# the value is twice that, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM macro at its full-load power.
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Stream input from the adjacent sample-interface block (west)
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Stream output to the farther RF output block (east)
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the testbench's workload
[[goal]]
figure = "bench_vector_cycles"
max = 32

[[goal]]
figure = "stream_msps"
value = "1000.0 / (period_ns * bench_vector_cycles)"
min = 33.2

[[goal]]
figure = "bench_max_latency_cycles"
max = 48

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: die 217.62 x 109.89 um, from 54% starting
# utilization of the frozen netlist at TAPS = 8
[[goal]]
figure = "die_area_um2"
max = 23914.3
