#!/usr/bin/env python3
"""Clock network and hold buffer power from sign-off's instance table"""

import csv
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Categories, first match wins
CATEGORIES = [
    ("balancing chains (clkbalance_*)", lambda name, cell: name.startswith("clkbalance_")),
    ("leaves (clkleaf_clk_*, clkleaf_ring_clk_*)",
     lambda name, cell: name.startswith(("clkleaf_clk_", "clkleaf_ring_clk_"))),
    ("leaf twins (clkleaf_*)", lambda name, cell: name.startswith("clkleaf_")),
    ("SRAM clock buffers (clkbuf_sram_*, clksram_*)", lambda name, cell: name.startswith(("clkbuf_sram_", "clksram_"))),
    ("root delay chains (delaybuf_*)", lambda name, cell: name.startswith("delaybuf_")),
    ("tree buffers (clkbuf_*, clkroot_*, clknode_*, clkstage_*)",
     lambda name, cell: name.startswith(("clkbuf_", "clkroot_", "clknode_", "clkstage_"))),
    ("clock gates (ICG*)", lambda name, cell: cell.startswith("ICG")),
    ("registers (SDFH*, DFF*)", lambda name, cell: re.match(r"(SDF|DFF)", cell) is not None),
    ("SRAMs (fakeram_*)", lambda name, cell: cell.startswith("fakeram")),
    ("hold buffers (hold*)", lambda name, cell: name.startswith("hold")),
    ("everything else", lambda name, cell: True),
]
TREE = CATEGORIES[:7]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_power.py instances.tsv report.json")
    path, report_path = sys.argv[1:]

    # Sign-off's own figures
    # The SRAMs' power is added by sign-off at the specification's figures and
    # is not in the instance table, so the total comes from the report.
    print(f"power: reading {report_path}")
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        signoff = {key: float(figures[key]) * 1e-3
                   for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"power: FAIL cannot read the power figures of {report_path}: {error}")
    print(f"power: reading {path}")
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"power: FAIL cannot read {path}: {error}")

    # Sum every category
    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for label, _ in CATEGORIES}
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"power: FAIL columns are {reader.fieldnames}, expected {COLUMNS}")
        rows = 0
        for row in reader:
            rows += 1
            if None in row:
                sys.exit(f"power: FAIL more fields than columns at line {rows + 1}: {row[None]}")
            try:
                figures = [float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                sys.exit(f"power: FAIL unreadable figures at line {rows + 1}: {row}")
            for label, test in CATEGORIES:
                if test(row["instance"], row["cell"]):
                    entry = sums[label]
                    entry[0] += 1
                    for index, value in enumerate(figures):
                        entry[index + 1] += value
                    break
    print(f"power: {rows} instances")
    # A release has only some of the tree's kinds, but never no tree at all
    for label in ("clock gates (ICG*)", "registers (SDFH*, DFF*)", "SRAMs (fakeram_*)"):
        if not sums[label][0]:
            sys.exit(f"power: FAIL no instance in category {label}")
    if not sum(sums[label][0] for label, _ in TREE):
        sys.exit("power: FAIL no clock tree cell in the table")
    table = sum(entry[4] for entry in sums.values())
    sram_table = sums["SRAMs (fakeram_*)"][4]
    total = table - sram_table + signoff["macro_power_mw"]
    if abs(total - signoff["power_mw"]) > 1e-5:
        sys.exit(f"power: FAIL table and SRAMs give {total * 1e3:.3f} mW, sign-off {signoff['power_mw'] * 1e3:.3f} mW")
    print(f"power: table {table * 1e3:.3f} mW, SRAMs {signoff['macro_power_mw'] * 1e3:.3f} mW in sign-off's total "
          f"against {sram_table * 1e3:.3f} mW in the table, total {total * 1e3:.3f} mW")

    # Report in mW, with each share of the total
    print(f"power: {'category':38s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'total':>9s} {'share':>6s}")
    for label, _ in CATEGORIES:
        count, internal, switching, leakage, whole = sums[label]
        print(f"power: {label:38s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
              f"{leakage * 1e3:9.3f} {whole * 1e3:9.3f} {100 * whole / total:5.1f}%")
    sram_extra = signoff["macro_power_mw"] - sram_table
    print(f"power: {'SRAMs, added by sign-off':38s} {'':7s} {'':9s} {'':9s} {'':9s} {sram_extra * 1e3:9.3f} "
          f"{100 * sram_extra / total:5.1f}%")

    # Clock network: tree, gates, and the registers' internal power
    # A register's internal power includes its clock pin. Its switching power
    # belongs to its output nets, which are data, so it stays out.
    tree = sum(sums[label][4] for label, _ in TREE)
    registers = sums["registers (SDFH*, DFF*)"][1]
    holds = sums["hold buffers (hold*)"][4]
    for label, mine, key in (("clock", tree, "clock_power_mw"),
                             ("sequential", sums["registers (SDFH*, DFF*)"][4], "sequential_power_mw")):
        print(f"power: {label} power {mine * 1e3:.3f} mW here, {signoff[key] * 1e3:.3f} mW in sign-off's report")
    print(f"power: clock tree buffers and gates {tree * 1e3:.3f} mW ({100 * tree / total:.1f}%)")
    print(f"power: register clock pins and internal {registers * 1e3:.3f} mW ({100 * registers / total:.1f}%)")
    print(f"power: clock network {(tree + registers) * 1e3:.3f} mW ({100 * (tree + registers) / total:.1f}%)")
    print(f"power: hold buffers {holds * 1e3:.3f} mW ({100 * holds / total:.1f}%)")
    print(f"power: total {total * 1e3:.3f} mW (sign-off {signoff['power_mw'] * 1e3:.3f} mW)")


if __name__ == "__main__":
    main()
