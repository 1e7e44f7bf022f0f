#!/usr/bin/env python3
"""SLVT share of a netlist"""

import re
import sys
from collections import Counter

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    print(f"check_vt: {text}", flush=True)


def stop(text):
    say(text)
    say("FAIL")
    sys.exit(1)


if len(sys.argv) != 2:
    stop("usage: check_vt.py NETLIST")
path = sys.argv[1]
try:
    with open(path) as handle:
        text = handle.read()
except OSError as error:
    stop(f"cannot read {path}: {error}")
say(f"reading {path}")

# Count instances by the Vt suffix of their master
flavours = Counter()
physical = Counter()
others = Counter()
modules = 0
for statement in re.sub(r"//[^\n]*", "", text).split(";"):
    words = statement.split(None, 1)
    if not words:
        continue
    if words[0] == "module":
        modules += 1
    if words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
        continue
    if not re.match(r"\s*(\\\S+|\S+)\s*\(", words[1] if len(words) > 1 else ""):
        stop(f"unparsed statement: {statement.strip()[:80]}")
    master = words[0]
    match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        others[master] += 1
    elif PHYSICAL.match(master):
        physical[match.group(1)] += 1
    else:
        flavours[match.group(1)] += 1

if modules != 1:
    stop(f"expected one flat module, found {modules}")
total = sum(flavours.values())
if total == 0:
    stop("no standard cells")

# Report
names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
for suffix in ("L", "R", "SL"):
    say(f"{names[suffix]:5} {flavours[suffix]:7}  {100.0 * flavours[suffix] / total:5.1f}%")
say(f"logic cells {total}, physical cells left out {sum(physical.values())}")
for master, count in sorted(others.items()):
    say(f"other masters: {master} {count}")

share = flavours["SL"] / total
if share > LIMIT:
    say(f"SLVT share {100.0 * share:.1f}% is over the limit of {100.0 * LIMIT:.0f}%")
    say("FAIL")
    sys.exit(1)
say(f"SLVT share {100.0 * share:.1f}% is within the limit of {100.0 * LIMIT:.0f}%")
say("PASS")
