#!/usr/bin/env python3
"""Hand-off views of fbc"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "fbc"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SDC_FILES = tuple(f"fbc_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS)
FILES = ("fbc.gds", "fbc.v", *SDC_FILES, "fbc.lef", "fbc.spef", "fbc_ss.lib", "fbc_ff.lib", "views.log")
SRAMS = {"fakeram_256x128": 3, "fakeram_256x64": 3}
SHOWN = 8

problems = []


def say(text):
    print(f"check_views: {text}", flush=True)


def error(text):
    problems.append(text)
    say(f"error: {text}")


class ParseError(Exception):
    pass


def listing(names):
    names = sorted(names, key=bit_order)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def compare_bits(file, expected, found, what):
    """Report bits missing from a view, bits it adds and direction mismatches"""
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    if missing:
        error(f"{file}: netlist port bits missing from the {what}: {listing(missing)}")
    if extra:
        error(f"{file}: {what} pins that are not netlist port bits: {listing(extra)}")
    wrong = [name for name in set(expected) & set(found) if expected[name] != found[name]]
    for name in sorted(wrong, key=bit_order)[:SHOWN]:
        error(f"{file}: {name} is {found[name]} in the {what} but {expected[name]} in the netlist")
    if len(wrong) > SHOWN:
        error(f"{file}: {len(wrong) - SHOWN} more direction mismatches")


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


# Netlist

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(
    rf"(input|output|inout)\s+(?:(?:wire|reg|logic|tri)\s+)?(?:signed\s+)?"
    rf"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?({NAME}(?:\s*,\s*{NAME})*)"
)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


TIE = re.compile(r"TIE(HI|LO)\w*")
BUFFER = re.compile(r"(BUF|HB)\w*")
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME}(?:\s*\[\s*\d+\s*\])?)\s*\)")


def net_name(text):
    return re.sub(r"\s+", "", plain(text.strip()))


def constants(body, bits):
    """Output bits driven by a tie cell, directly or through buffers"""
    tied = set()
    sources = {}
    for statement in body.split(";"):
        statement = statement.strip()
        master = statement.split(None, 1)[0] if statement else ""
        if statement.startswith("assign"):
            match = re.fullmatch(rf"assign\s+({NAME}(?:\s*\[\s*\d+\s*\])?)\s*=\s*1'b[01]", statement)
            if match:
                tied.add(net_name(match.group(1)))
        elif TIE.fullmatch(master):
            tied.update(net_name(net) for _, net in CONNECTION.findall(statement))
        elif BUFFER.fullmatch(master):
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(statement)}
            if "A" in pins and "Y" in pins:
                sources[pins["Y"]] = pins["A"]
    result = set()
    for bit, direction in bits.items():
        net = bit
        for _ in range(32):
            if net in tied:
                result.add(bit)
                break
            if net not in sources:
                break
            net = sources[net]
    return {bit for bit in result if bits[bit] == "output"}


def read_netlist(path):
    """Port bits and directions of module fbc, and its constant outputs"""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    match = re.search(rf"(?:^|\s)module\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"no module {TOP}")
    header, _, body = match.group(1).partition(";")
    header = header.strip()
    if not (header.startswith("(") and header.endswith(")")):
        raise ParseError(f"unparsed module header: {header[:80]}")
    items = [item.strip() for item in header[1:-1].split(",") if item.strip()]

    # Collect the declared directions
    declared = {}
    buses = {}

    def declare(direction, msb, lsb, names):
        for name in names:
            name = plain(name.strip())
            if name in declared:
                raise ParseError(f"port {name} declared twice")
            msb_value = None if msb is None else int(msb)
            lsb_value = None if lsb is None else int(lsb)
            declared[name] = (direction, msb_value, lsb_value)

    order = []
    if items and re.match(r"(input|output|inout)\b", items[0]):
        # Take ANSI declarations from the header
        current = None
        for item in items:
            found = DECLARATION.fullmatch(item)
            if found:
                current = found.groups()[:3]
                declare(*current, [found.group(4)])
                order.append(plain(found.group(4)))
            elif current and re.fullmatch(NAME, item):
                declare(*current, [item])
                order.append(plain(item))
            else:
                raise ParseError(f"unparsed port declaration: {item[:80]}")
    else:
        for item in items:
            if not re.fullmatch(NAME, item):
                raise ParseError(f"unparsed port in the module header: {item[:80]}")
            order.append(plain(item))
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement.startswith(("input", "output", "inout")):
                continue
            found = DECLARATION.fullmatch(statement)
            if not found:
                raise ParseError(f"unparsed declaration: {statement[:80]}")
            declare(*found.groups()[:3], found.group(4).split(","))

    undeclared = [name for name in order if name not in declared]
    if undeclared:
        raise ParseError(f"ports without a direction: {listing(undeclared)}")
    unlisted = [name for name in declared if name not in order]
    if unlisted:
        raise ParseError(f"directions declared for names not in the header: {listing(unlisted)}")

    bits = {}
    for name in order:
        direction, msb, lsb = declared[name]
        if msb is not None:
            buses[name] = (msb, lsb)
        for bit in expand(name, msb, lsb):
            bits[bit] = direction
    return bits, buses, constants(body, bits)


# LEF

def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield number, token


def read_lef(path):
    """SIZE, ORIGIN, database units and pins of MACRO fbc"""
    tokens = list(lef_tokens(read_text(path)))
    position = 0
    macro = None
    units = None
    bus_characters = "[]"

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while True:
            _, token = take()
            if token == ";":
                return words
            words.append(token)

    def block_end(name):
        # Skip to END name
        while True:
            _, token = take()
            if token == "END":
                _, token = take()
                if token == name:
                    return

    while position < len(tokens):
        line, word = take()
        if word == "MACRO":
            _, name = take()
            pins = {}
            record = {"pins": pins, "size": None, "origin": (0.0, 0.0), "class": None, "obstructions": set()}
            while True:
                line, word = take()
                if word == "END":
                    _, token = take()
                    if token != name:
                        raise ParseError(f"line {line}: END {token} inside MACRO {name}")
                    break
                if word == "PIN":
                    pin_line, pin = take()
                    entry = {"direction": None, "use": "SIGNAL", "ports": 0, "layers": set()}
                    while True:
                        line, word = take()
                        if word == "END":
                            _, token = take()
                            if token != pin:
                                raise ParseError(f"line {line}: END {token} inside PIN {pin}")
                            break
                        if word == "PORT":
                            entry["ports"] += 1
                            while True:
                                line, word = take()
                                if word == "END":
                                    break
                                words = statement(word)
                                if word == "LAYER":
                                    entry["layers"].add(words[1])
                            continue
                        words = statement(word)
                        if word == "DIRECTION":
                            entry["direction"] = words[1].lower()
                        elif word == "USE":
                            entry["use"] = words[1].upper()
                    pin = pin.replace("\\", "")
                    if bus_characters != "[]":
                        pin = pin.replace(bus_characters[0], "[").replace(bus_characters[1], "]")
                    if pin in pins:
                        raise ParseError(f"line {pin_line}: PIN {pin} appears twice")
                    pins[pin] = entry
                elif word == "OBS":
                    while True:
                        line, word = take()
                        if word == "END":
                            break
                        words = statement(word)
                        if word == "LAYER":
                            record["obstructions"].add(words[1])
                else:
                    words = statement(word)
                    if word == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ParseError(f"line {line}: unparsed SIZE {' '.join(words)}")
                        record["size"] = (float(words[1]), float(words[3]))
                    elif word == "ORIGIN":
                        record["origin"] = (float(words[1]), float(words[2]))
                    elif word == "CLASS":
                        record["class"] = " ".join(words[1:])
            if name == TOP:
                macro = record
        elif word == "UNITS":
            while True:
                line, word = take()
                if word == "END":
                    take()
                    break
                words = statement(word)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        elif word in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "SPACING", "NONDEFAULTRULE"):
            _, name = (line, word) if word in ("PROPERTYDEFINITIONS", "SPACING") else take()
            block_end(name)
        elif word == "END":
            _, token = take()
            if token != "LIBRARY":
                raise ParseError(f"line {line}: END {token} at the top level")
        else:
            words = statement(word)
            if word == "BUSBITCHARS":
                bus_characters = words[1].strip('"')
    if macro is None:
        raise ParseError(f"no MACRO {TOP}")
    macro["units"] = units
    return macro


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """Library group of a Liberty file, and the lines of attributes without a semicolon"""
    text = read_text(path)
    tokens = []
    newline = True
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: unparsed text {text[position:position + 40]!r}")
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            newline = newline or ("\n" in token and not token.startswith("\\"))
            line += token.count("\n")
        else:
            tokens.append((token, line, newline))
            newline = False
        position = match.end()
    tokens.append(("", line, True))
    unterminated = []
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index][0] != token:
            raise ParseError(f"line {tokens[index][1]}: expected {token!r}, found {tokens[index][0]!r}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        args = []
        while tokens[index][0] != ")":
            token = tokens[index][0]
            if token in ("", "{", "}", ";"):
                raise ParseError(f"line {tokens[index][1]}: unclosed argument list")
            if token != ",":
                args.append(unquote(token))
            index += 1
        index += 1
        return args

    def body(group):
        nonlocal index
        while tokens[index][0] != "}":
            name, line, _ = tokens[index]
            if name in ("", "{", "(", ")", ":", ";", ","):
                raise ParseError(f"line {line}: unexpected {name or 'end of file'!r}")
            index += 1
            token = tokens[index][0]
            if token == ":":
                index += 1
                words = []
                while tokens[index][0] not in (";", "}", "") and not (words and tokens[index][2]):
                    words.append(unquote(tokens[index][0]))
                    index += 1
                if not words:
                    raise ParseError(f"line {line}: attribute {name} has no value")
                if tokens[index][0] == ";":
                    index += 1
                else:
                    unterminated.append((line, name))
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif token == "(":
                args = arguments()
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args, line)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if tokens[index][0] == ";":
                        index += 1
                    elif not tokens[index][2]:
                        raise ParseError(f"line {line}: unparsed statement {name}")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ParseError(f"line {line}: unparsed statement {name} {token}")

    name, line, _ = tokens[0]
    if name != "library":
        raise ParseError("the file does not begin with a library group")
    index = 1
    library = Group("library", arguments(), 1)
    expect("{")
    body(library)
    expect("}")
    if tokens[index][0] != "":
        raise ParseError(f"line {tokens[index][1]}: text after the library group")
    return library, unterminated


def numbers(values):
    result = []
    for item in values:
        for word in item.split(","):
            if word.strip():
                result.append(float(word))
    return result


def liberty_pins(cell, types):
    """Pins of a cell by bit, each with its direction, clock flag and timing groups"""
    pins = {}

    def add(name, group, inherited):
        if name in pins:
            raise ParseError(f"pin {name} appears twice")
        pins[name] = {
            "direction": group.value("direction", inherited.get("direction")),
            "clock": group.value("clock", "false") == "true",
            "timing": inherited.get("timing", []) + group.children("timing"),
        }

    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                add(name, group, {})
        elif group.kind == "bus":
            base = group.args[0]
            kind = group.value("bus_type")
            if kind not in types:
                raise ParseError(f"bus {base} has no type {kind}")
            low, high = sorted(types[kind])
            inherited = {"direction": group.value("direction"), "timing": group.children("timing")}
            members = group.children("pin")
            if not members:
                for index in range(low, high + 1):
                    add(f"{base}[{index}]", group, inherited)
            for member in members:
                for name in member.args:
                    match = re.fullmatch(rf"(?:{re.escape(base)})?\[?(\d+)(?::(\d+))?\]?", name)
                    if not match:
                        raise ParseError(f"line {member.line}: pin {name} in bus {base}")
                    first = int(match.group(1))
                    last = int(match.group(2)) if match.group(2) else first
                    for index in range(min(first, last), max(first, last) + 1):
                        if not low <= index <= high:
                            raise ParseError(f"line {member.line}: {base}[{index}] is outside its type")
                        add(f"{base}[{index}]", member, inherited)
    return pins


def time_scale(library):
    unit = library.value("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ps|ns)", unit)
    if not match:
        raise ParseError(f"time_unit {unit}")
    return int(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def check_liberty(directory, file, netlist, power, expectations):
    """Check one timing model; return its largest setup value in ps"""
    path = directory / file
    say(f"reading {path}")
    library, unterminated = read_liberty(path)
    corner = file[:-4]
    if library.args != [corner]:
        error(f"{file}: library is named {' '.join(library.args)}, not {corner}")
    for line, name in unterminated:
        say(f"{file}: note: line {line}, attribute {name} has no semicolon")
    cells = [group for group in library.children("cell") if group.args == [TOP]]
    if len(cells) != 1:
        raise ParseError(f"expected one cell {TOP}, found {len(cells)}")
    types = {}
    for group in library.children("type"):
        try:
            types[group.args[0]] = (int(group.value("bit_from")), int(group.value("bit_to")))
        except (TypeError, ValueError):
            raise ParseError(f"line {group.line}: type {group.args[0]} has no bit range")
    pins = liberty_pins(cells[0], types)

    # Compare pins with the netlist
    supplies = sorted(name for name in pins if name in power and name not in netlist)
    if supplies:
        say(f"{file}: {', '.join(supplies)} are the LEF's supply pins, "
            f"written as plain {'/'.join(sorted({pins[name]['direction'] for name in supplies}))} pins; "
            f"left out of the comparison")
    found = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
    compare_bits(file, netlist, found, "Liberty")

    # Check clocks and arcs
    clocks, inputs, outputs = expectations
    for port in sorted(clocks):
        if port in pins and not pins[port]["clock"]:
            error(f"{file}: clock pin {port} is not marked as a clock")
    marked = sorted(name for name, pin in pins.items() if pin["clock"] and name not in clocks)
    if marked:
        error(f"{file}: pins marked as clocks without a create_clock: {listing(marked)}")

    def arcs(port, kinds, related):
        return [timing for timing in pins[port]["timing"]
                if timing.value("timing_type") in kinds and set(timing.value("related_pin", "").split()) & related]

    missing = {}
    for direction, table, kinds in (("input", inputs, ("setup_rising", "hold_rising")),
                                    ("output", outputs, ("rising_edge",))):
        for port, related in table.items():
            for kind in kinds:
                if port in pins and not arcs(port, (kind,), related):
                    missing.setdefault((direction, kind, "/".join(sorted(related))), []).append(port)
    for (direction, kind, related), ports in missing.items():
        error(f"{file}: {direction} {listing(ports)} has no {kind} arc related to {related}")

    # Find the largest setup value
    scale = time_scale(library)
    largest = None
    for pin in pins.values():
        for timing in pin["timing"]:
            if timing.value("timing_type") not in ("setup_rising", "setup_falling"):
                continue
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    for values in table.attributes.get("values", []):
                        for value in numbers(values):
                            largest = value * scale if largest is None else max(largest, value * scale)
    if largest is None:
        error(f"{file}: no setup values")
    checked = sum(1 for port in list(inputs) + list(outputs) if port in pins)
    say(f"{file}: cell {TOP}, {len(pins)} pin bits, arcs checked on {checked}, "
        f"largest setup {'none' if largest is None else f'{largest:.1f} ps'}")
    return largest


# Constraints

def tcl_words(line):
    """Split one Tcl command into words, keeping braces and brackets whole"""
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        depth = 0
        while position < len(line):
            character = line[position]
            if character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
                if depth < 0:
                    raise ParseError(f"unbalanced {character}")
            elif character.isspace() and depth == 0:
                break
            elif character == "\\":
                position += 1
            position += 1
        if depth:
            raise ParseError("unbalanced braces or brackets")
        words.append(line[start:position])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


class Constraints:
    FLAGS = {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
             "-network_latency_included", "-source_latency_included", "-ignore_clock_latency",
             "-setup", "-hold"}
    OPTIONS = {"-clock", "-reference_pin", "-name", "-period", "-waveform", "-from", "-to", "-through",
               "-rise_from", "-fall_from", "-rise_to", "-fall_to"}

    def __init__(self, path, ports):
        self.file = path.name
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.cases = {}
        self.input_delays = {}
        self.output_delays = {}
        self.max_delay_from = set()
        text = read_text(path).replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            # Take the commands of every branch of a condition
            if not line or line.startswith(("#", "}", "if ", "if{")):
                continue
            try:
                self.command(tcl_words(line))
            except ParseError as problem:
                raise ParseError(f"line {number}: {problem}")

    def select(self, word):
        """Port bits of a get_ports call or a variable holding one"""
        if word.startswith("$"):
            kind, value = self.variables.get(word[1:], (None, None))
            if kind != "ports":
                raise ParseError(f"{word} does not hold ports")
            return value
        match = re.fullmatch(r"\[\s*get_ports\s+(.*)\]", word, re.S)
        if not match:
            raise ParseError(f"cannot resolve {word}")
        patterns = []
        for item in tcl_words(match.group(1)):
            if item.startswith("-"):
                raise ParseError(f"get_ports option {item}")
            patterns.extend(unbrace(item).split())
        bits = []
        for pattern in patterns:
            expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c)
                                            for c in pattern))
            matched = [bit for bit in self.ports
                       if expression.fullmatch(bit) or ("[" not in pattern and expression.fullmatch(bit_order(bit)[0]))]
            if not matched:
                raise ParseError(f"get_ports {pattern} matches no netlist port")
            bits.extend(matched)
        return bits

    def split(self, words):
        """Options with their values, flags and positional words of a command"""
        options = {}
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("{*}$"):
                kind, value = self.variables.get(word[4:], (None, None))
                if kind != "clock":
                    raise ParseError(f"cannot expand {word}")
                options["-clock"] = value
            elif word in self.FLAGS:
                options[word] = True
            elif word in self.OPTIONS:
                if index + 1 >= len(words):
                    raise ParseError(f"{word} without a value")
                options[word] = words[index + 1]
                index += 1
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                raise ParseError(f"unknown option {word} of {words[0]}")
            else:
                positional.append(word)
            index += 1
        return options, positional

    def command(self, words):
        name = words[0]
        if name == "set" and len(words) == 3:
            value = words[2]
            if re.fullmatch(r"\[\s*get_ports\s.*\]", value, re.S):
                self.variables[words[1]] = ("ports", self.select(value))
            match = re.fullmatch(r"\[\s*at_mean_arrival\s+(\S+)\s*\]", value)
            if match:
                self.variables[words[1]] = ("clock", match.group(1))
        elif name == "create_clock":
            options, positional = self.split(words)
            if len(positional) != 1:
                raise ParseError("create_clock without one port list")
            for port in self.select(positional[0]):
                self.clocks[port] = options.get("-name", port)
        elif name == "set_case_analysis":
            options, positional = self.split(words)
            if len(positional) != 2:
                raise ParseError("unparsed set_case_analysis")
            for port in self.select(positional[1]):
                self.cases[port] = positional[0]
        elif name in ("set_input_delay", "set_output_delay"):
            options, positional = self.split(words)
            if len(positional) != 2 or "-clock" not in options:
                raise ParseError(f"{name} without a clock, a delay and a port list")
            table = self.input_delays if name == "set_input_delay" else self.output_delays
            for port in self.select(positional[1]):
                table.setdefault(port, set()).add(options["-clock"])
        elif name == "set_max_delay":
            options, _ = self.split(words)
            if "-from" in options and "get_ports" in options["-from"]:
                self.max_delay_from.update(self.select(options["-from"]))


def expectations(functional, shift, netlist, tied):
    """Clock ports, and the arcs each input and output must have"""
    clocks = dict(functional.clocks)
    for port, clock in shift.clocks.items():
        if clocks.get(port, clock) != clock:
            error(f"{shift.file}: clock {clock} on {port} is {clocks[port]} in {functional.file}")
    clock_ports = {}
    for port, clock in clocks.items():
        clock_ports.setdefault(clock, set()).add(port)
    say(f"clocks: {', '.join(f'{clock} on {port}' for port, clock in sorted(clocks.items()))}")

    # Gather the exceptions
    excluded = {}
    for port in clocks:
        excluded.setdefault("clock ports of create_clock", []).append(port)
    for port in sorted(set(functional.cases) | set(shift.cases)):
        if port in clocks:
            continue
        held = [f"{constraints.file} at {constraints.cases[port]}"
                for constraints in (functional, shift) if port in constraints.cases]
        excluded.setdefault(f"held by set_case_analysis in {' and '.join(held)}", []).append(port)
    for port in sorted(tied):
        excluded.setdefault("constant, driven by a tie cell in fbc.v", []).append(port)

    def related(delays, port):
        ports = set()
        for clock in delays[port]:
            if clock not in clock_ports:
                error(f"{functional.file}: {port} is timed to {clock}, which no create_clock defines")
            ports |= clock_ports.get(clock, set())
        return ports

    inputs = {}
    outputs = {}
    done = {port for ports in excluded.values() for port in ports}
    for port, direction in netlist.items():
        if port in done:
            continue
        if direction == "input":
            if port in functional.input_delays:
                inputs[port] = related(functional.input_delays, port)
            elif port in functional.max_delay_from:
                excluded.setdefault(f"no input delay in {functional.file}, bounded by set_max_delay only",
                                    []).append(port)
            else:
                excluded.setdefault(f"no input delay in {functional.file}", []).append(port)
        elif direction == "output":
            if port in functional.output_delays:
                outputs[port] = related(functional.output_delays, port)
            else:
                excluded.setdefault(f"no output delay in {functional.file}", []).append(port)
        else:
            excluded.setdefault("inout", []).append(port)
    for reason, ports in excluded.items():
        say(f"no arcs expected on {listing(ports)}: {reason}")
    say(f"arcs expected: setup_rising and hold_rising on {len(inputs)} inputs, rising_edge on {len(outputs)} outputs")
    return set(clocks), inputs, outputs


# Standalone constraints

DELAY_SOURCE = re.compile(r"(set_(?:input|output)_delay) \{\*\}\$(core|ring) -(max|min) ([\d.]+) (.*)")
DELAY_NUMBER = re.compile(r"(set_(?:input|output)_delay) -clock (\S+) -(max|min) (-?[\d.]+) (.*)")
PROCEDURE_WORDS = ("source ", "at_mean_arrival", "$::", "clock_tree_built", "scan_enable_free", "-reference_pin")


def top_level_commands(text):
    """Command lines outside conditions, without comments and blank lines"""
    commands = []
    depth = 0
    for line in text.replace("\\\n", " ").splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if depth == 0 and not stripped.startswith(("if ", "if{", "}")):
            commands.append(stripped)
        depth += stripped.count("{") - stripped.count("}")
        if depth < 0:
            raise ParseError("unbalanced braces")
    if depth:
        raise ParseError("unbalanced braces")
    return commands


def check_standalone(directory, mode, corner, log):
    """The standalone SDC against constraints/: the same commands, port delays moved by the stated arrivals"""
    file = f"fbc_{mode}_{corner}.sdc"
    source = ROOT / "constraints" / f"fbc_{mode}.sdc"
    if not source.is_file():
        raise ParseError(f"no constraints/fbc_{mode}.sdc to compare with")
    text = read_text(directory / file)
    lines = text.splitlines()
    title = f"# Standalone constraints of fbc, mode {mode}, corner {corner.upper()}: generated by flow/views.tcl"
    if not lines or not lines[0].startswith(title):
        error(f"{file}: the first line does not name the generator and the mode and corner")
    arrivals = {}
    for match in re.finditer(r"^# (\S+): \d+ registers.*\n#   port delays count from (-?[\d.]+) ps \(maximum\) "
                             r"and (-?[\d.]+) ps \(minimum\)", text, re.M):
        arrivals[match.group(1)] = {"max": float(match.group(2)), "min": float(match.group(3))}
    for clock in ("clk", "ring_clk"):
        if clock not in arrivals:
            error(f"{file}: the header gives no clock arrival for {clock}")
            return
    commands = top_level_commands(text)
    for command in commands:
        for word in PROCEDURE_WORDS:
            if word in command:
                error(f"{file}: needs the sign-off tool's SDC procedures: {command[:70]}")

    # Pair the port delays in order
    expected = [match.groups() for match in map(DELAY_SOURCE.fullmatch, top_level_commands(read_text(source))) if match]
    found = [match.groups() for match in map(DELAY_NUMBER.fullmatch, commands) if match]
    if len(expected) != len(found) or not expected:
        error(f"{file}: {len(found)} port delays, constraints/fbc_{mode}.sdc has {len(expected)}")
        return
    wrong = 0
    for (command, variable, side, budget, ports), (found_command, clock, found_side, delay, found_ports) in zip(expected, found):
        want_clock = "clk" if variable == "core" else "ring_clk"
        arrival = arrivals[want_clock][side]
        want = float(budget) + arrival if command == "set_input_delay" else float(budget) - arrival
        if (found_command, clock, found_side, found_ports) != (command, want_clock, side, ports) or abs(float(delay) - want) > 0.051:
            wrong += 1
            if wrong <= 3:
                error(f"{file}: {found_command} -clock {clock} -{found_side} {delay} {found_ports[:40]} "
                      f"should be {command} -clock {want_clock} -{side} {want:.1f} {ports[:40]}")
    if wrong:
        error(f"{file}: {wrong} of {len(found)} port delays differ from the budgets moved by the arrivals")

    # Every other command as in constraints/
    procedures = re.compile(r"source /opt/signoff/sdc\.tcl|set (core|ring) \[at_mean_arrival \S+\]")
    others = []
    for command in top_level_commands(read_text(source)):
        if DELAY_SOURCE.fullmatch(command) or procedures.fullmatch(command):
            continue
        # A latency-free bound to every output is split by clock and
        # shortened by each clock's arrival.
        match = re.fullmatch(r"set_max_delay ([\d.]+) (-ignore_clock_latency -from .*) -to \[all_outputs\]", command)
        if match:
            bound = float(match.group(1))
            for clock, outputs in (("clk", "core_out"), ("ring_clk", "ring_out")):
                others.append(f"set_max_delay {bound - arrivals[clock]['max']:.1f} {match.group(2)} -to ${outputs}")
            continue
        others.append(command)
    standalone = [command for command in commands if not DELAY_NUMBER.fullmatch(command)]
    added = ["set_propagated_clock [all_clocks]"] + (["set_case_analysis 0 [get_ports scan_en]"] if mode == "func" else [])
    for command in added:
        if command in standalone:
            standalone.remove(command)
        else:
            error(f"{file}: no {command}")
    if standalone != others:
        missing = [command for command in others if command not in standalone]
        extra = [command for command in standalone if command not in others]
        error(f"{file}: commands differ from constraints/fbc_{mode}.sdc: "
              f"missing {missing[:2] or 'none'}, added {extra[:2] or 'none'}, or in another order")

    # The views stage read it alone and got the constraints' slacks
    if log is not None and f"views: {file} reproduces the worst slacks of constraints/fbc_{mode}.sdc" not in log:
        error(f"{file}: views.log does not show that it reproduces the worst slacks of constraints/fbc_{mode}.sdc")
    elif log is not None:
        say(f"{file}: {len(found)} port delays from the budgets, clk from {arrivals['clk']['max']:.1f}/"
            f"{arrivals['clk']['min']:.1f} ps, ring_clk from {arrivals['ring_clk']['max']:.1f}/"
            f"{arrivals['ring_clk']['min']:.1f} ps, slacks reproduced")


# Parasitics

def read_spef(path):
    """Design name, port bits with directions and the count of nets"""
    design = None
    divider = "/"
    bus = "[]"
    names = {}
    ports = {}
    sections = set()
    section = None
    nets = 0
    ends = 0
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//", 1)[0].strip()
            if not line:
                continue
            if line.startswith("*") and not re.match(r"\*\d", line):
                keyword = line.split()[0]
                if keyword == "*D_NET" or keyword == "*R_NET":
                    nets += 1
                elif keyword == "*END":
                    ends += 1
                elif keyword == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                elif keyword == "*DIVIDER":
                    divider = line.split()[1]
                elif keyword == "*BUS_DELIMITER":
                    bus = "".join(line.split()[1:])
                section = keyword
                sections.add(keyword)
                continue
            if section == "*NAME_MAP":
                words = line.split()
                if len(words) != 2 or not re.fullmatch(r"\*\d+", words[0]):
                    raise ParseError(f"line {number}: unparsed name map entry {line[:60]}")
                names[words[0]] = words[1]
            elif section == "*PORTS":
                words = line.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ParseError(f"line {number}: unparsed port {line[:60]}")
                name = words[0]
                if name.startswith("*"):
                    if name not in names:
                        raise ParseError(f"line {number}: {name} is not in the name map")
                    name = names[name]
                name = re.sub(r"\\(.)", r"\1", name)
                if bus != "[]" and len(bus) == 2:
                    name = name.replace(bus[0], "[").replace(bus[1], "]")
                if divider in name:
                    raise ParseError(f"line {number}: port {name} is hierarchical")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return design, sections, ports, nets, ends


# GDS

GDS_SCRIPT = """
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, box.left, box.bottom, box.right, box.top)
    for child in cell.each_child_cell():
        child = layout.cell(child)
        if not child.name.startswith("fakeram"):
            continue
        shapes = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for inst in cell.each_inst() if inst.cell_index == child.cell_index())
        print("sram", child.name, child.child_cells(), shapes, instances)
"""


def gds_boxes(path):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    try:
        result = subprocess.run([python, "-c", GDS_SCRIPT, str(path)], capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as problem:
        raise ParseError(f"cannot run {python}: {problem}")
    if result.returncode != 0:
        last = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise ParseError(f"the klayout module of {python} cannot read it: {last}")
    boxes = {}
    srams = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "top":
            boxes[words[1]] = tuple(float(word) for word in words[2:])
        elif len(words) == 5 and words[0] == "sram":
            srams[words[1]] = {"children": int(words[2]), "shapes": int(words[3]), "instances": int(words[4])}
        else:
            raise ParseError(f"unparsed klayout output {line[:60]}")
    return boxes, srams


# Checks

def main():
    if len(sys.argv) != 2:
        say("usage: check_views.py VIEWS")
        say("FAIL")
        sys.exit(1)
    directory = Path(sys.argv[1])
    say(f"checking the views in {directory}")

    # Check the files
    present = set()
    for file in FILES:
        path = directory / file
        if not path.is_file():
            error(f"{file}: missing")
        elif path.stat().st_size == 0:
            error(f"{file}: empty")
        else:
            present.add(file)
    say(f"{len(present)} of {len(FILES)} view files present and not empty")

    def attempt(file, action):
        if file not in present:
            return None
        try:
            return action()
        except ParseError as problem:
            error(f"{file}: {problem}")
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as problem:
            error(f"{file}: cannot read: {problem}")
        return None

    # Read the netlist
    if "fbc.v" in present:
        say(f"reading {directory / 'fbc.v'}")
    result = attempt("fbc.v", lambda: read_netlist(directory / "fbc.v"))
    if result is None:
        error("no netlist ports to compare the other views with")
        finish()
    netlist, buses, tied = result
    counts = {kind: sum(1 for value in netlist.values() if value == kind) for kind in ("input", "output", "inout")}
    say(f"fbc.v: module {TOP}, {len(buses)} buses, {len(netlist)} port bits "
        f"({counts['input']} inputs, {counts['output']} outputs, {counts['inout']} inouts)")

    # Compare the standalone constraints with the sources
    log = None
    if "views.log" in present:
        log = read_text(directory / "views.log")
    for mode in MODES:
        for corner in CORNERS:
            file = f"fbc_{mode}_{corner}.sdc"
            attempt(file, lambda: check_standalone(directory, mode, corner, log))

    # Check the abstract
    if "fbc.lef" in present:
        say(f"reading {directory / 'fbc.lef'}")
    macro = attempt("fbc.lef", lambda: read_lef(directory / "fbc.lef"))
    power = set()
    if macro:
        pins = macro["pins"]
        supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        power = set(supplies)
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if supplies.get(name) != use:
                error(f"fbc.lef: no {name} pin with USE {use}")
        signals = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
        undirected = sorted(name for name, direction in signals.items() if direction is None)
        if undirected:
            error(f"fbc.lef: pins without a DIRECTION: {listing(undirected)}")
        shapeless = sorted(name for name, pin in pins.items() if pin["ports"] == 0)
        if shapeless:
            error(f"fbc.lef: pins without a PORT: {listing(shapeless)}")
        ports = {name: direction for name, direction in netlist.items() if name not in supplies}
        compare_bits("fbc.lef", ports, signals, "LEF")
        off_layers = sorted(name for name in signals if not pins[name]["layers"] <= {"M4", "M5", "M6"})
        if off_layers:
            error(f"fbc.lef: signal pins off M4 to M6: {listing(off_layers)}")
        for name in supplies:
            if not {"M8", "M9"} <= pins[name]["layers"]:
                error(f"fbc.lef: supply pin {name} lacks the M8 or M9 straps (has {', '.join(sorted(pins[name]['layers']))})")
        routing = {f"M{level}" for level in range(1, 10)}
        obstructed = macro["obstructions"] & routing
        if obstructed != {f"M{level}" for level in range(1, 8)}:
            error(f"fbc.lef: obstructions on {', '.join(sorted(obstructed)) or 'no layer'}, not M1 to M7")
        else:
            say("fbc.lef: signal pins on M4 to M6, obstructions on M1 to M7, supply pins on M8 and M9")
        if macro["size"] is None:
            error("fbc.lef: MACRO fbc has no SIZE")
        else:
            width, height = macro["size"]
            say(f"fbc.lef: MACRO {TOP}, CLASS {macro['class']}, SIZE {width:.3f} x {height:.3f} um, "
                f"{len(signals)} signal pins, supply pins {', '.join(f'{n} {u}' for n, u in sorted(supplies.items()))}")

    # Compare the size with the layout
    # design.json gives no die size, so the layout's extent stands for the die.
    if "fbc.gds" in present:
        say(f"reading {directory / 'fbc.gds'}")
    boxes, srams = attempt("fbc.gds", lambda: gds_boxes(directory / "fbc.gds")) or (None, None)
    if srams is not None:
        for name, count in SRAMS.items():
            if name not in srams:
                error(f"fbc.gds: no cell {name}")
            elif srams[name]["shapes"] or srams[name]["children"]:
                error(f"fbc.gds: {name} has layout ({srams[name]['shapes']} shapes), not the kit's abstract cell")
            elif srams[name]["instances"] != count:
                error(f"fbc.gds: {srams[name]['instances']} instances of {name}, expected {count}")
        if all(name in srams and not srams[name]["shapes"] for name in SRAMS):
            say(f"fbc.gds: SRAM cells {', '.join(SRAMS)} without layout, to be merged by the integrator")
    if boxes is not None:
        if list(boxes) != [TOP]:
            error(f"fbc.gds: top cells are {', '.join(boxes) or 'none'}, not {TOP} alone")
        elif macro and macro["size"]:
            left, bottom, right, top = boxes[TOP]
            say(f"fbc.gds: cell {TOP} spans ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um")
            tolerance = 0.5 / (macro["units"] or 1000)
            origin = macro["origin"]
            expected = (-origin[0], -origin[1], macro["size"][0] - origin[0], macro["size"][1] - origin[1])
            if any(abs(a - b) > tolerance for a, b in zip((left, bottom, right, top), expected)):
                error(f"fbc.gds: extent {right - left:.3f} x {top - bottom:.3f} um at ({left:.3f}, {bottom:.3f}) "
                      f"differs from the LEF SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")
            else:
                say("fbc.gds: extent equals the LEF SIZE")

    # Derive the expected arcs from the constraints
    constraints = {}
    for file in SDC_FILES:
        if file in present:
            say(f"reading {directory / file}")
        constraints[file] = attempt(file, lambda: Constraints(directory / file, netlist))
    if all(constraints.values()):
        for mode in MODES:
            slow, fast = constraints[f"fbc_{mode}_ss.sdc"], constraints[f"fbc_{mode}_ff.sdc"]
            for what in ("clocks", "cases", "input_delays", "output_delays", "max_delay_from"):
                if getattr(slow, what) != getattr(fast, what):
                    error(f"fbc_{mode}_ff.sdc: {what.replace('_', ' ')} differ from fbc_{mode}_ss.sdc")
        expected = expectations(constraints["fbc_func_ss.sdc"], constraints["fbc_shift_ss.sdc"], netlist, tied)
    else:
        error("no constraints to derive the expected arcs from, so only the Liberty pins are checked")
        expected = (set(), {}, {})

    # Check the timing models
    largest = {}
    for file in ("fbc_ss.lib", "fbc_ff.lib"):
        largest[file] = attempt(file, lambda: check_liberty(directory, file, netlist, power, expected))
    if largest.get("fbc_ss.lib") is not None and largest.get("fbc_ff.lib") is not None:
        if largest["fbc_ss.lib"] <= largest["fbc_ff.lib"]:
            error(f"fbc_ss.lib: largest setup {largest['fbc_ss.lib']:.1f} ps is not larger than "
                  f"fbc_ff.lib's {largest['fbc_ff.lib']:.1f} ps")
        else:
            say(f"largest setup: SS {largest['fbc_ss.lib']:.1f} ps over FF {largest['fbc_ff.lib']:.1f} ps")

    # Check the parasitics
    if "fbc.spef" in present:
        say(f"reading {directory / 'fbc.spef'}")
    parasitics = attempt("fbc.spef", lambda: read_spef(directory / "fbc.spef"))
    if parasitics:
        design, sections, ports, nets, ends = parasitics
        if design != TOP:
            error(f"fbc.spef: *DESIGN is {design}, not {TOP}")
        if "*PORTS" not in sections:
            error("fbc.spef: no *PORTS section")
        else:
            compare_bits("fbc.spef", netlist, ports, "SPEF")
        if nets == 0:
            error("fbc.spef: no *D_NET entries")
        elif ends != nets:
            error(f"fbc.spef: {nets} nets but {ends} *END lines")
        say(f"fbc.spef: *DESIGN {design}, {len(ports)} ports, {nets} nets")
    finish()


def finish():
    if problems:
        say(f"{len(problems)} problems")
        say("FAIL")
        sys.exit(1)
    say("PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
