#!/usr/bin/env python3
"""Cell usage of the control units in a flow netlist"""

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DLL|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNITS = [
    (r"^u_merge", "merge"),
    (r"^g_lane\[\]\.u_lane\.u_(control|input|frame_marks)", "lane control"),
    (r"^g_lane\[\]\.u_lane\.u_ratectl", "rate control"),
    (r"^u_(ring|cfg_sync)", "ring"),
    (r"^g_lane\[\]\.u_ratebuf\.(?!write_queue|read_queue|beat_data|line_words|line_last_beat)",
     "rate buffer control"),
]
DEPTH = 12


def say(text):
    print(f"cell_usage: {text}", flush=True)


def unit_of(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def function_of(master):
    found = re.match(r"^([A-Z0-9]+?)(x\d+|xp\d+)f?_ASAP7_75t_(L|R|SL)$", master)
    return found.group(1) if found else master


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_usage.py NETLIST")
    say(f"reading {sys.argv[1]}")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # Read every instance and its pins
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit("cell_usage: FAIL no instances read")
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)

    # Give each gate to the unit of the registers that it feeds
    usage = collections.defaultdict(collections.Counter)
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        if SEQUENTIAL.match(master):
            usage[unit_of(name)][master] += 1
            continue
        seen = set()
        frontier = [name]
        units = set()
        for _ in range(DEPTH):
            following = []
            for cell in frontier:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if SEQUENTIAL.match(cells[load][0]):
                            units.add(unit_of(load))
                        else:
                            following.append(load)
            frontier = following
        if len(units) == 1:
            usage[units.pop()][master] += 1

    # Report by unit and function
    total = collections.Counter()
    for _, unit in UNITS:
        functions = collections.Counter()
        for master, count in usage[unit].items():
            functions[function_of(master)] += count
            total[function_of(master)] += count
        listing = ", ".join(f"{function} {count}" for function, count in functions.most_common(12))
        say(f"{unit}: {sum(functions.values())} cells, {listing}")
    cells_total = sum(total.values())
    if not cells_total:
        sys.exit("cell_usage: FAIL no control cells found")
    say(f"control units: {cells_total} cells")
    for function, count in total.most_common(20):
        say(f"  {function} {count} ({100.0 * count / cells_total:.1f}%)")


if __name__ == "__main__":
    main()
