# Matcher partition
include = "signoff/pcdm_matcher.limits.toml"
design = "designs/pcdm_matcher.json"

[files]
synth = "build/pcdm_matcher/1_synth.v"
odb = "build/pcdm_matcher/6_final.odb"
gds = "build/pcdm_matcher/6_final.gds"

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
