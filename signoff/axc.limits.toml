kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.889

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 1.6]
load_ff = 10

[[timing.port]]
name = "dm_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_cycles_per_vector"
max = 2.0

[[goal]]
figure = "bench_decision_loop_cycles"
max = 2

[[goal]]
figure = "bench_west_latency_cycles"
max = 6

[[goal]]
figure = "bench_east_latency_cycles"
max = 8

[[goal]]
figure = "bench_update_ns"
max = 36000

# OUTLINE
# Fixed at RTL freeze: the core that 53 % utilization gives to the scan netlist and the sixteen
# macros, at about 7:1, is 506.898 x 73.440 um; with its margin the die is 511.218 x 77.760 um.
[[goal]]
figure = "die_area_um2"
max = 39753
