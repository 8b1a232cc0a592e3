# Top level of release 1.2: the in-use fix and the answer fix in one ECO on
# the routed top of release 1.0, with the same partition views and GDS
# The slack goals are made by the build from the start database (below)
include = ["signoff/pcdm_top.limits.toml", "signoff/pcdm_top_bumps.toml", "$start_goals"]
design = "designs/pcdm_top_eco_1_2.json"

[vars]
views = "build/pcdm_matcher/views"
start_goals = "build/eco_1_2/start_goals.toml"

# The patched RTL's synthesis is the reference for equivalence
[files]
synth = "build/eco_1_2/synth/1_synth.v"
odb = "build/eco_1_2/7_eco.odb"
gds = "build/eco_1_2/7_eco.gds"

# Placement is kept: the ECO only adds cells, in free sites, and rewires.
# Fill gives way to the new cells and is placed again around them.
[frozen]
start = "build/pcdm_top/7_eco.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO of release 1.2 on the routed top of release 1.0; the partitions, pins, outline and every placed cell stay as released"

# Frozen figures. The in-use fix's synthesis has 110 cells more than 1.0's
# (33,245 against 33,135), with 12 registers added and 32 recoded. The
# answer fix recodes the 65 answer registers and takes cells away (32,969
# with both fixes), so it adds at most a tie cell for each answer register
# whose last gate has no other AND term (4 on 1.0's synthesis) and one gate
# for PSLVERR. The ECO removes and moves no cell, changes the threshold of
# at most the cells of 1.0 that it rewires (44 in the two lanes, 65 answer
# gates and 12 gates of the APB answer), and reroutes at most four nets for
# each cell that the in-use fix adds and two for each gate that the answer
# fix rewires. The ECO also renames the output nets of the 97 recoded
# registers, and a renamed net counts twice, since its start name leaves and
# its new name joins.
[[goal]]
figure = "cells_added"
max = 115

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 121

[[goal]]
figure = "nets_rerouted"
max = 788

# Slack no worse than sign-off's on the start database: the goals
# setup_slack_ns and hold_slack_ns are in the included start_goals, which
# make eco-release-build writes (eco/inuse_start_goals.py) from the slack
# check of signoff/pcdm_top.toml on the start that it built. The 1.0 flow
# does not repeat exactly, and its two layouts start from different slack
# (R42, R41's layout: setup +9.85 ps, hold +7.96 ps; R39's layout: +24.3 ps
# and +5.4 ps), so fixed figures would judge one start by the other's.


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
reason = "written by the core with the acknowledge and held, through a core reset too, until its next request executes, which is after the request falls; taken by the APB side only on the synchronized acknowledge"

# The workload run keeps pclk at its sign-off period, so that its power holds
[power]
workload = "test=workload +pclk_ns=10"
