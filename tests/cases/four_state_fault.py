#!/usr/bin/env python3
"""Deliberately bad input queue for the four-state check: q_ready loses its
reset and can only fall, so it stays unknown after reset."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
for old, new in (("      q_ready <= 1'b0;\n", ""),
                 ("q_ready <= (ring_claimed", "q_ready <= q_ready && (ring_claimed")):
    if text.count(old) != 1:
        sys.exit("four_state_fault: %r is not in %s once" % (old, source))
    text = text.replace(old, new)
with open(target, "w") as handle:
    handle.write(text)
