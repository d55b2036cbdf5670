# Limits of the ldpc_dec block, from its specification
kind = "block"
kit = "asap7"
cells = 96000                        # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals M1 to M7, supply straps on M8 and M9

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]      # hold, setup

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "s_smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_side_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "m_dec_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT
[[goal]]
figure = "circulant_cycles"          # cycles per core circulant per iteration, stalls included
value = "bench_iteration_cycles / 1536"
max = 2.4

[[goal]]
figure = "frame_cycles_200"          # one frame at 200 iterations, load and unload included
value = "bench_frame_cycles + (200 - bench_iterations) * bench_iteration_cycles"
max = 800000

# OUTLINE
# Bounding box of the L at the starting utilization of 52% on the netlist frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 98300
