include = "signoff/vwb_bank.limits.toml"
design = "designs/vwb_bank_eco1.json"

# ECO 1 on release 1.2's routed bank (interface specification, section ECO 1). The RTL and bench are the
# patched copies that make eco1-src writes; synth is the patched RTL synthesized again, the target of the ECO.
[files]
synth = "build/eco1/vwb_bank/synth/vwb_bank.v"
def = "build/eco1/vwb_bank/final/vwb_bank.def"
gds = "build/eco1/vwb_bank/final/vwb_bank.gds"

# The start is release 1.2's routed bank as make rebuilds it. Its ports, pins, pin order and outline stay, so
# every copy and the top's floorplan stay valid, and no start cell moves.
[frozen]
start = "build/vwb_bank/final/vwb_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["rebuffer295"]
reason = "an inverter of the released arbitration that serves nothing in the patched netlist, so the netlist change removes it"

# ECO 1'S OWN GOALS
# The drain and WAIT bounds of the interface specification, section ECO 1, measured by +test=drain_bound.
[[goal]]
figure = "bench_drain_wait"
max = 37

[[goal]]
figure = "bench_forward_wait"
max = 178

# The release's throughput and latency goals, unchanged by the ECO.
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

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 60                       # the netlist change and its repair, fill not counted

[[mode]]
name = "func"
sdc = ["constraints/vwb_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vwb_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# PORT BUDGETS
# Derived in the specification, section Partition port budgets, from flat timing of the near and far copies.
# The scan ports switch only in shift at 100 MHz; the functional mode times them for hold repair alone.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [-0.025, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.74]
output_ns = [-0.025, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 0.5]
output_ns = [-0.025, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.74]
output_ns = [-0.025, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
