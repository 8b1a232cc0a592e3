#!/usr/bin/env python3
"""Copy of the interleaver whose run permission comes one cycle late: the
first block after a reset or a stop keeps its latency, every later one
leaves a cycle later."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
edits = (
    ("  logic       stocked;\n", "  logic       stocked;\n  logic       stocked_early;\n"),
    ("      stocked <= 1'b0;\n", "      stocked <= 1'b0;\n      stocked_early <= 1'b0;\n"),
    ("      stocked <= (ready_count[0][4:2] != 3'd0)", "      stocked <= stocked_early;\n"
                                                       "      stocked_early <= (ready_count[0][4:2] != 3'd0)"),
)
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("block_latency_fault: %r is not in %s once" % (old, source))
    text = text.replace(old, new)
with open(target, "w") as handle:
    handle.write(text)
