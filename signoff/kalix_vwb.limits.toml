kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop (bank 0.5%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS

[[timing.port]]
name = "st_*"                  # west, matrix unit
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rp_*"                  # west, matrix unit
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pr0_*"                 # south, core load probe 0
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pr1_*"                 # south, core load probe 1
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sc_*"                  # south, core store check
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ec_*"                  # south, epoch commit
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dr_*"                  # east, L2 across the cluster
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"             # north, register ring on ring_clk
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"            # north, register ring on ring_clk
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_store_lines_per_kcycle"
min = 990

[[goal]]
figure = "bench_drain_lines_per_kcycle"
min = 990

[[goal]]
figure = "bench_probes_per_kcycle"
min = 1980

[[goal]]
figure = "bench_checks_per_kcycle"
min = 990

[[goal]]
figure = "bench_probe_latency_cycles"
max = 7

[[goal]]
figure = "bench_probe_latency_spread_cycles"
max = 0

# OUTLINE

[[goal]]
figure = "die_area_um2"
max = 112960                   # 417.528 x 270.540 um, fixed at RTL freeze
