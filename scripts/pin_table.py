#!/usr/bin/env python3
"""Pin table of the fbc LEF abstract"""

import argparse
import re
import sys

MACRO = "fbc"
SUPPLY_USES = ("POWER", "GROUND")
# Pin statements that carry nothing the table needs
SKIPPED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class ParseError(Exception):
    pass


def say(text):
    print(f"pin_table: {text}", flush=True)


# Statements as (line, words), split at each semicolon and line end
def statements(text):
    result = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            words = part.split()
            if words:
                result.append((number, words))
    return result


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"line {line}: '{word}' is not a number") from None


# Database units, outline and pins of the macro
def read_macro(text):
    items = statements(text)
    units = None
    start = None
    for index, (line, words) in enumerate(items):
        if words[:2] == ["DATABASE", "MICRONS"]:
            if len(words) != 3:
                raise ParseError(f"line {line}: cannot read the database units")
            units = int(number(words[2], line))
        if words == ["MACRO", MACRO]:
            start = index + 1
            break
    if units is None:
        raise ParseError("no DATABASE MICRONS before the macro")
    if start is None:
        raise ParseError(f"no MACRO {MACRO}")

    def dbu(word, line):
        return round(number(word, line) * units)

    size = None
    pins = {}
    index = start
    while index < len(items):
        line, words = items[index]
        keyword = words[0]
        if words == ["END", MACRO]:
            break
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ParseError(f"line {line}: cannot read SIZE")
            size = (dbu(words[1], line), dbu(words[3], line))
            index += 1
        elif keyword == "ORIGIN":
            if len(words) != 3 or number(words[1], line) != 0 or number(words[2], line) != 0:
                raise ParseError(f"line {line}: an ORIGIN other than 0 0 is not handled")
            index += 1
        elif keyword == "PIN":
            if len(words) != 2:
                raise ParseError(f"line {line}: cannot read the pin name")
            name = words[1]
            if name in pins:
                raise ParseError(f"line {line}: pin {name} is given twice")
            pins[name], index = read_pin(items, index + 1, name, dbu)
        elif keyword == "OBS":
            index = skip_block(items, index + 1, "OBS")
        else:
            index += 1
    else:
        raise ParseError(f"no END {MACRO}")
    if size is None:
        raise ParseError(f"MACRO {MACRO} has no SIZE")
    if not pins:
        raise ParseError(f"MACRO {MACRO} has no pins")
    return units, size, pins


def skip_block(items, index, what):
    while index < len(items):
        if items[index][1] == ["END"]:
            return index + 1
        index += 1
    raise ParseError(f"{what} has no END")


def read_pin(items, index, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while index < len(items):
        line, words = items[index]
        keyword = words[0]
        if words == ["END", name]:
            if pin["direction"] is None:
                raise ParseError(f"line {line}: pin {name} has no DIRECTION")
            if not pin["shapes"]:
                raise ParseError(f"line {line}: pin {name} has no shapes")
            return pin, index + 1
        if keyword == "DIRECTION":
            if len(words) not in (2, 3) or words[1] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                raise ParseError(f"line {line}: cannot read the direction of {name}")
            pin["direction"] = words[1]
        elif keyword == "USE":
            if len(words) != 2:
                raise ParseError(f"line {line}: cannot read the use of {name}")
            pin["use"] = words[1]
        elif keyword == "PORT":
            index = read_port(items, index + 1, name, pin["shapes"], dbu)
            continue
        elif keyword == "END" or not (keyword.startswith("ANTENNA") or keyword in SKIPPED):
            raise ParseError(f"line {line}: unexpected '{' '.join(words)}' in pin {name}")
        index += 1
    raise ParseError(f"pin {name} has no END")


def read_port(items, index, name, shapes, dbu):
    layer = None
    while index < len(items):
        line, words = items[index]
        if words == ["END"]:
            return index + 1
        if words[0] == "LAYER":
            if len(words) != 2:
                raise ParseError(f"line {line}: cannot read the layer of {name}")
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                raise ParseError(f"line {line}: cannot read a rectangle of {name}")
            x0, y0, x1, y1 = (dbu(word, line) for word in words[1:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise ParseError(f"line {line}: '{words[0]}' shapes of {name} are not handled")
        index += 1
    raise ParseError(f"a port of {name} has no END")


def edges_touched(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 == 0:
        edges.append("west")
    if x1 == width:
        edges.append("east")
    if y1 == height:
        edges.append("north")
    if y0 == 0:
        edges.append("south")
    return edges


# Outline line, then one line per signal pin by name
def table(size, pins, units):
    width, height = size
    rows = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        touching = [(shape, edges_touched(shape, width, height)) for shape in pin["shapes"]]
        touching = [(shape, edges) for shape, edges in touching if edges]
        if len(touching) != 1:
            raise ParseError(f"pin {name} has {len(touching)} shapes on the outline, not one")
        shape, edges = touching[0]
        if len(edges) != 1:
            raise ParseError(f"pin {name} touches the {' and '.join(edges)} edges")
        rows[name] = (pin["direction"], shape, edges[0])
    if not rows:
        raise ParseError("no signal pins")

    # Number the pins of each edge from the south or from the west
    order = {}
    for edge in ("west", "east", "north", "south"):
        axis = 2 if edge in ("west", "east") else 1
        names = sorted((row[1][axis], name) for name, row in rows.items() if row[2] == edge)
        for position, (_, name) in enumerate(names):
            order[name] = position

    def um(value):
        return f"{value / units:.3f}"

    lines = [f"outline\t{um(width)}\t{um(height)}"]
    for name in sorted(rows):
        direction, (layer, x0, y0, x1, y1), edge = rows[name]
        lines.append("\t".join([name, direction, layer, um(x0), um(y0), um(x1), um(y1), edge, str(order[name])]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--origin", help="what the LEF is, for the first comment line")
    arguments = parser.parse_args()

    # Read the abstract
    try:
        with open(arguments.lef) as handle:
            text = handle.read()
    except OSError as error:
        say(f"FAIL cannot read {arguments.lef}: {error}")
        sys.exit(1)
    say(f"reading {arguments.lef}")
    try:
        units, size, pins = read_macro(text)
        lines = table(size, pins, units)
    except ParseError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    say(f"outline {size[0] / units:.3f} x {size[1] / units:.3f} um, {len(lines) - 1} signal pins, "
        f"{len(supplies)} supply pins left out")

    # Write the table
    origin = arguments.origin or arguments.lef
    header = [
        f"# generated by scripts/pin_table.py from {origin}: "
        f"python3 scripts/pin_table.py {arguments.lef} {arguments.output}",
        f"# supply pins (USE POWER or GROUND) are left out: {' '.join(supplies) or 'none'}",
        "# first line: outline width and height (um)",
        "# then per pin: name direction layer x0 y0 x1 y1 (um) edge order",
        "# order counts from 0 along the edge, from the south on west and east, from the west on north and south",
    ]
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(header + lines) + "\n")
    except OSError as error:
        say(f"FAIL cannot write {arguments.output}: {error}")
        sys.exit(1)
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
