# Balkhash-FLE limits from the specification: SS 0.63 V 100 C, hold also at FF
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                    # per rail

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
corner = "SS"
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 4.0, fakeregfile_64x64 = 2.0 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                    # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports, first match binds
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["miss_*"]                    # west, lookup pipeline
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hit_*", "hold_q_*"]         # west, lookup pipeline
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hold_a_*"]                  # west, lookup pipeline
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*"]                     # north, flow table
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["host_in_*", "host_out_*"]   # south, host queues
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]                         # clocks, resets and every port in shift
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_miss_gap_cycles"     # longest gap between accepted misses
max = 1

[[goal]]
figure = "bench_hit_drops"           # one hit a cycle, one bank every second cycle
max = 0

[[goal]]
figure = "bench_insert_cycles"       # mean cycles per insert into a bucket with room
max = 4.0

[[goal]]
figure = "bench_sweep_cycles"        # longest full sweep
max = 2048

[[goal]]
figure = "bench_hold_latency_cycles" # longest hold answer after its query
max = 3

# Outline, fixed at RTL freeze: 1.2:1, 45% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 75500
max = 76400
