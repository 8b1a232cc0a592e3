#!/usr/bin/env python3
"""Deliberately slow copy of pcdm_top for the latency check: two more
register stages between the interleaver and out_data."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
edits = (
    ("    .out_data         (out_data),\n", "    .out_data         (early_data),\n"),
    ("    .out_valid        (out_valid),\n", "    .out_valid        (early_valid),\n"),
    ("  // Resets\n", "  logic [127:0] early_data;\n  logic         early_valid;\n"
                      "  logic [127:0] middle_data;\n  logic         middle_valid;\n\n  // Resets\n"),
    ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    middle_data <= early_data;\n"
                    "    middle_valid <= early_valid;\n    out_data <= middle_data;\n"
                    "    out_valid <= middle_valid;\n  end\n\nendmodule"),
)
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("latency_fault: %r is not in %s once" % (old, source))
    text = text.replace(old, new)
with open(target, "w") as handle:
    handle.write(text)
