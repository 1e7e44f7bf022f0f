#!/usr/bin/env python3
"""Damaged netlist copies for the scan shift check's bad-input test"""

import re
import sys

damage, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Scan flop instances and the span of their SI and SE connections
flop = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
flops = [match for match in flop.finditer(text) if not match.group(2).lstrip("\\").startswith("spare_")]
if len(flops) < 2:
    sys.exit(f"damage: only {len(flops)} scan flops in {source}")


def pin_span(match, pin):
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()]*)\)", match.group(3))
    if not found:
        sys.exit(f"damage: {match.group(2)} has no {pin}")
    start = match.start(3) + found.start(1)
    return start, match.start(3) + found.end(1), found.group(1)


edits = []
if damage == "swap_si":
    # Swap the scan inputs of the first two flops in the file
    first = pin_span(flops[0], "SI")
    second = pin_span(flops[1], "SI")
    edits = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
    print(f"damage: swapped SI of {flops[0].group(2).strip()} and {flops[1].group(2).strip()}")
elif damage == "break_si":
    # Tie one scan input low
    span = pin_span(flops[100], "SI")
    edits = [(span[0], span[1], "1'b0")]
    print(f"damage: tied SI of {flops[100].group(2).strip()} low")
elif damage == "enable_low":
    # Tie one scan enable low, which the trace does not see
    span = pin_span(flops[100], "SE")
    edits = [(span[0], span[1], "1'b0")]
    print(f"damage: tied SE of {flops[100].group(2).strip()} low")
elif damage == "spare_name":
    # Give one chain flop a spare's name, so that a spare stands on a chain
    name = flops[100].group(2)
    edits = [(flops[100].start(2), flops[100].end(2), "spare_g99_sdfhx1_0 ")]
    print(f"damage: renamed {name.strip()} to spare_g99_sdfhx1_0")
else:
    sys.exit(f"damage: unknown damage {damage}")

for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
with open(target, "w") as handle:
    handle.write(text)
