# Top level, with the matcher partition as a hardened block
include = ["signoff/pcdm_top.limits.toml", "signoff/pcdm_top_bumps.toml"]
design = "designs/pcdm_top.json"

[vars]
views = "build/pcdm_matcher/views"

[files]
synth = "build/pcdm_top/1_synth.v"
odb = "build/pcdm_top/7_eco.odb"
gds = "build/pcdm_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pcdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcdm_top.sdc"]

# Drivers and loads of every port, and the budgets that the specification
# leaves to us: scan ports in func, and every port in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "pcdm_matcher"
lef = "$views/pcdm_matcher.lef"
gds = "build/pcdm_matcher/7_eco.gds"
lib = { slow = "$views/pcdm_matcher_slow.lib", typical = "$views/pcdm_matcher_typical.lib", fast = "$views/pcdm_matcher_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into chains after global placement; test_mode only forces the clock gates open in scan test and is low in functional mode"

# Code that no input reaches
[[coverage.exclude]]
module = "pcdm_apb_regs"
text = ["default: begin", "end else if (launch) begin"]
reason = "the handshake state never takes its fourth code, and the payload flops are clocked through a gate that opens only on launch or reset, so they see no edge with neither"

[[coverage.exclude]]
module = "pcdm_codebook_store"
text = ["default: begin"]
reason = "the store state never takes its fourth code"

[[coverage.exclude]]
module = "pcdm_core_regs"
text = ["default: begin", "if (write_header) begin"]
reason = "the handshake state never takes its eighth code, and the header flops are clocked through a gate that opens only on write_header"

[[coverage.exclude]]
module = "pcdm_engine_loop"
text = ["if (registered(j)) begin"]
reason = "the loop runs over levels 1 to LEVELS-1, where registered(j) is always true"

[[coverage.exclude]]
module = "pcdm_engine_resolve"
text = ["return (left < span) ? left : span;"]
reason = "node_length is only asked for a left child that has a right sibling, and such a node is never the short last one"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the APB byte address bits 1:0 are ignored"

# Crossings between clk and pclk, and the two reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_core_sync.stage2[1]", "u_core_regs.acknowledge", "u_core_regs.core_in_reset", "u_core_regs.core_unconfigured"]
reason = "the APB request and the echo of the core-in-reset level into clk, and the acknowledge and the core's reset and configuration levels into pclk, each through a two-flop pcdm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through the two-flop pcdm_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through the two-flop pcdm_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_op", "u_apb_regs.request_data", "u_apb_regs.request_address"]
reason = "held by the APB side from the rise of its request until it sees the acknowledge, and taken by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
reason = "held by the core from the rise of the acknowledge until the request falls, and taken by the APB side only on the synchronized acknowledge"

# The workload run keeps pclk at its sign-off period, so that its power holds
[power]
workload = "test=workload +pclk_ns=10"
