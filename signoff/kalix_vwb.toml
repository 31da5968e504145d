include = "signoff/kalix_vwb.limits.toml"
design = "designs/kalix_vwb.json"
patience = 4

[files]
synth = "build/kalix_vwb/synth/kalix_vwb.v"
def = "build/kalix_vwb/final/kalix_vwb.def"
gds = "build/kalix_vwb/final/kalix_vwb.gds"

[[mode]]
name = "func"
sdc = ["constraints/kalix_vwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalix_vwb_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "vwb_bank"
lef = "build/vwb_bank/views/vwb_bank.lef"
gds = "build/vwb_bank/final/vwb_bank.gds"
lib = { slow = "build/vwb_bank/views/vwb_bank_slow.lib", fast = "build/vwb_bank/views/vwb_bank_fast.lib", typical = "build/vwb_bank/views/vwb_bank_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.*", "u_ring_regs.*"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
