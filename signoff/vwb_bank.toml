include = "signoff/vwb_bank.limits.toml"
design = "designs/vwb_bank.json"

[files]
synth = "build/vwb_bank/synth/vwb_bank.v"
def = "build/vwb_bank/final/vwb_bank.def"
gds = "build/vwb_bank/final/vwb_bank.gds"

# DRAIN BOUNDS
# The drain and WAIT bounds of the interface specification, section ECO 1, measured by the bench's
# +test=drain_bound.
[[goal]]
figure = "bench_drain_wait"
max = 37

[[goal]]
figure = "bench_forward_wait"
max = 178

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
# The scan ports switch only in shift at 100 MHz; the functional mode times them for hold repair alone, with
# half the core cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.4545]
output_ns = [-0.025, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.655]
output_ns = [-0.025, 0.62]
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
input_ns = [0.02, 0.4545]
output_ns = [-0.025, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.655]
output_ns = [-0.025, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
