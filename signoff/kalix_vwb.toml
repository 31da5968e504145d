include = ["signoff/kalix_vwb.limits.toml", "signoff/kalix_vwb_sources.toml"]
design = "designs/kalix_vwb.json"
patience = 4

[files]
synth = "build/kalix_vwb/synth/kalix_vwb.v"
def = "build/kalix_vwb/final/kalix_vwb.def"
gds = "build/kalix_vwb/final/kalix_vwb.gds"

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
from = ["u_ring_slave.ring_req", "u_ring_regs.ring_ack"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.ring_addr", "u_ring_slave.ring_write", "u_ring_slave.ring_wdata"]
reason = "held by the ring side while its request is high, and used in the core domain only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.ring_rdata", "u_ring_regs.ring_error"]
reason = "held by the core side while its acknowledge is high, and taken on the ring side only under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[allow]]
what = "unread_input"
names = ["pr0_addr[0]", "pr0_addr[1]", "pr0_addr[2]", "pr0_addr[3]", "pr1_addr[0]", "pr1_addr[1]", "pr1_addr[2]", "pr1_addr[3]"]
reason = "a probe forwards a whole 16-byte chunk, so the byte offset within it is not used"

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3636]
output_ns = [0.0, 0.3636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# COVERAGE
# Two branches of the ring slave that no input reaches (bench cases tried in the ring run).
[[coverage.exclude]]
module = "vwb_ring_slave"
text = ["end else if (settle_count != 0) begin"]
reason = "the empty else of the settle count: in IDLE the requester is already released, and in RELEASE a zero count with the acknowledge low releases it first, so only the unused fourth state code reaches it"

[[coverage.exclude]]
module = "vwb_ring_slave"
text = ["default: answer = line_data[LINE_LAST];"]
reason = "byte 0 of a frame is never marked as this node's, so the answer case sees only positions 1 to 3"
