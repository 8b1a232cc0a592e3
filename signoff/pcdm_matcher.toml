# Matcher partition
include = "signoff/pcdm_matcher.limits.toml"
design = "designs/pcdm_matcher.json"

[files]
synth = "build/pcdm_matcher/1_synth.v"
odb = "build/pcdm_matcher/7_eco.odb"
gds = "build/pcdm_matcher/7_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pcdm_matcher.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcdm_matcher.sdc"]

# Port budgets: every port is registered inside, so half a cycle each way
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into chains after global placement; test_mode only forces the clock gates open in scan test and is low in functional mode"

# Code that no input reaches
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
names = ["cb_data[13]", "cb_data[14]", "cb_data[15]", "cb_data[21]", "cb_data[22]", "cb_data[23]", "cb_data[48]", "cb_data[49]", "cb_data[50]", "cb_data[51]", "cb_data[52]", "cb_data[53]", "cb_data[54]", "cb_data[55]", "cb_data[56]", "cb_data[57]", "cb_data[58]", "cb_data[59]", "cb_data[60]", "cb_data[61]", "cb_data[62]", "cb_data[63]"]
reason = "the codebook beat is a whole store word, and the entry format leaves bits 15:13, 23:21 and 63:48 unused (the prefix ends at bit 12, the count at 19 and the header's entry count at 20)"
