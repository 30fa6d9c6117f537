#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIBERTY_CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
REPORT_CORNERS = ("ss", "tt", "ff")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "output tristate": "output"}


class InputError(Exception):
    pass


# FILE SET
def expected_files(level, top):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in LIBERTY_CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names += [f"timing/{level}_{mode}_{corner}.rpt" for mode in MODES for corner in REPORT_CORNERS]
    if top:
        names += [f"timing/{level}_flat_{mode}_{corner}.rpt" for mode in MODES for corner in REPORT_CORNERS]
    return names


def check_files(folder, level, top):
    faults = []
    names = expected_files(level, top)
    for name in names:
        path = folder / name
        if not path.is_file():
            faults.append(f"missing file {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty file {name}")
    return len(names), faults


# BUS EXPANSION
def expand_range(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def expand_name(text):
    match = re.fullmatch(r"(.+)\[(-?\d+):(-?\d+)\]", text)
    if match:
        return expand_range(match.group(1), int(match.group(2)), int(match.group(3)))
    return [text]


def add_pin(pins, name, direction, where):
    if direction not in DIRECTIONS:
        raise InputError(f"{where}: pin {name} has direction {direction!r}")
    if name in pins:
        raise InputError(f"{where}: pin {name} is given twice")
    pins[name] = DIRECTIONS[direction]


# LEF
def read_lef(path, macro):
    tokens = re.sub(r"#[^\n]*", " ", path.read_text()).split()
    signals = {}
    supplies = set()
    found = False
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO" and index + 1 < len(tokens) and tokens[index + 1] == macro:
            found = True
            index += 2
            break
        index += 1
    if not found:
        raise InputError(f"{path.name}: no MACRO {macro}")
    while True:
        if index >= len(tokens):
            raise InputError(f"{path.name}: MACRO {macro} has no END {macro}")
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
            break
        if token != "PIN":
            index += 1
            continue
        name = tokens[index + 1].replace("\\", "")
        raw_name = tokens[index + 1]
        index += 2
        direction = None
        use = "SIGNAL"
        while True:
            if index >= len(tokens):
                raise InputError(f"{path.name}: PIN {name} has no END")
            if tokens[index] == "END" and index + 1 < len(tokens) and tokens[index + 1] == raw_name:
                index += 2
                break
            if tokens[index] in ("DIRECTION", "USE"):
                statement = tokens[index]
                words = []
                index += 1
                while index < len(tokens) and tokens[index] != ";":
                    words.append(tokens[index])
                    index += 1
                if statement == "DIRECTION":
                    direction = " ".join(words).lower()
                else:
                    use = " ".join(words).upper()
            else:
                index += 1
        if use in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if direction is None:
            raise InputError(f"{path.name}: PIN {name} has no DIRECTION")
        add_pin(signals, name, direction, path.name)
    return signals, supplies


# LIBERTY
# A small reader of the group structure. Simple attributes end at a semicolon
# or at the end of the line, since written views leave some without one.
def strip_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


LIBERTY_WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
LIBERTY_VALUE = re.compile(r'(?:"[^"]*"|[^;\n}"])*')
LIBERTY_ARGUMENTS = re.compile(r'(?:"[^"]*"|[^)"])*')


def liberty_groups(text, where):
    root = {"kind": "file", "names": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    length = len(text)

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    while True:
        while position < length and text[position] in " \t\r\n;":
            position += 1
        if position >= length:
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise InputError(f"{where}: unbalanced '}}' at character {position}")
            stack.pop()
            position += 1
            continue
        match = LIBERTY_WORD.match(text, position)
        if not match:
            raise InputError(f"{where}:{line_of(position)}: cannot parse {text[position:position + 40]!r}")
        key = match.group(0)
        position = match.end()
        while position < length and text[position] in " \t":
            position += 1
        if position < length and text[position] == ":":
            value = LIBERTY_VALUE.match(text, position + 1)
            stack[-1]["attributes"][key] = value.group(0).strip().strip('"')
            position = value.end()
            continue
        if position < length and text[position] == "(":
            arguments = LIBERTY_ARGUMENTS.match(text, position + 1)
            if arguments.end() >= length or text[arguments.end()] != ")":
                raise InputError(f"{where}:{line_of(position)}: unclosed '(' after {key}")
            names = [part.strip().strip('"') for part in arguments.group(0).split(",") if part.strip()]
            position = arguments.end() + 1
            while position < length and text[position] in " \t":
                position += 1
            if position < length and text[position] == "{":
                group = {"kind": key, "names": names, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            continue
        raise InputError(f"{where}:{line_of(position)}: cannot parse the statement {key}")
    if len(stack) != 1:
        raise InputError(f"{where}: {len(stack) - 1} groups are not closed")
    return root


def bus_bits(bus, types, where):
    name = bus["names"][0]
    type_name = bus["attributes"].get("bus_type")
    if type_name not in types:
        raise InputError(f"{where}: bus {name} has no type {type_name!r}")
    attributes = types[type_name]
    try:
        first = int(attributes["bit_from"])
        last = int(attributes["bit_to"])
    except (KeyError, ValueError):
        raise InputError(f"{where}: type {type_name} gives no bit_from and bit_to") from None
    return expand_range(name, first, last)


def read_liberty(path, cell_name):
    where = path.name
    root = liberty_groups(strip_liberty(path.read_text()), where)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise InputError(f"{where}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["names"] == [cell_name]]
    if len(cells) != 1:
        raise InputError(f"{where}: no cell {cell_name}")
    cell = cells[0]
    types = {group["names"][0]: group["attributes"]
             for group in library["groups"] + cell["groups"] if group["kind"] == "type" and group["names"]}
    pins = {}
    supplies = set()
    for group in cell["groups"]:
        if group["kind"] == "pg_pin":
            supplies.update(group["names"])
        elif group["kind"] == "pin":
            for text in group["names"]:
                for name in expand_name(text):
                    add_pin(pins, name, group["attributes"].get("direction"), where)
        elif group["kind"] == "bus":
            bus_direction = group["attributes"].get("direction")
            bits = bus_bits(group, types, where)
            listed = {}
            for member in group["groups"]:
                if member["kind"] != "pin":
                    continue
                for text in member["names"]:
                    for name in expand_name(text):
                        listed[name] = member["attributes"].get("direction", bus_direction)
            for name in listed:
                if name not in bits:
                    raise InputError(f"{where}: pin {name} lies outside its bus {group['names'][0]}")
            for name in bits:
                add_pin(pins, name, listed.get(name, bus_direction), where)
        elif group["kind"] == "bundle":
            raise InputError(f"{where}: bundle {group['names']} is not read by this check")
    return pins, supplies


# NETLIST
def verilog_names(text):
    return [name.strip() for name in re.findall(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*", text + " ")]


def read_netlist(path, module):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise InputError(f"{path.name}: no module {module}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise InputError(f"{path.name}: module {module} has no endmodule")
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b|signed\b|\s)*"
                             r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", flags=re.S)
    ports = {}
    widths = {}

    def declare(statement):
        match = declaration.match(statement)
        if not match:
            return
        direction, first, last, names = match.groups()
        for name in verilog_names(names):
            name = name.lstrip("\\")
            if name in widths:
                raise InputError(f"{path.name}: port {name} is declared twice")
            bits = expand_range(name, int(first), int(last)) if first is not None else [name]
            widths[name] = bits
            for bit in bits:
                add_pin(ports, bit, direction, path.name)

    listed = []
    for item in header.group(2).split(","):
        item = item.strip()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", item):
            raise InputError(f"{path.name}: the port list of {module} holds {item[:40]!r}, which this check does not read")
        listed.append(item.lstrip("\\"))
    for statement in text[header.end():end].split(";"):
        declare(statement)
    undeclared = [name for name in listed if name not in widths]
    unlisted = [name for name in widths if name not in listed]
    if undeclared:
        raise InputError(f"{path.name}: ports listed without a direction: {' '.join(undeclared[:10])}")
    if unlisted:
        raise InputError(f"{path.name}: directions given for names outside the port list: {' '.join(unlisted[:10])}")
    return ports


# COMPARISON
def compare_pins(views, lef_supplies, liberty_supplies):
    faults = []
    names = sorted(set().union(*(pins for pins in views.values())))
    for name in names:
        seen = {view: pins.get(name) for view, pins in views.items()}
        if len(set(seen.values())) > 1:
            listing = ", ".join(f"{view} {direction or 'absent'}" for view, direction in seen.items())
            faults.append(f"pin {name}: {listing}")
    for view, supplies in liberty_supplies.items():
        if supplies != lef_supplies:
            faults.append(f"supply pins differ: LEF {' '.join(sorted(lef_supplies)) or 'none'}, "
                          f"{view} {' '.join(sorted(supplies)) or 'none'}")
    return names, faults


def check_level(root, level, top):
    folder = root / level
    print(f"{level}: {folder}")
    count, faults = check_files(folder, level, top)
    print(f"  {count} files of the set looked for, {count - len(faults)} present and not empty")
    views = {}
    liberty_supplies = {}
    lef_supplies = set()
    readers = [("LEF", f"{level}.lef"), ("netlist", f"{level}.v")]
    readers += [(f"{corner}.lib", f"{level}_{corner}.lib") for corner in LIBERTY_CORNERS]
    for view, name in readers:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{view}: pins not compared, {name} is missing or empty")
            continue
        try:
            if view == "LEF":
                views[view], lef_supplies = read_lef(path, level)
            elif view == "netlist":
                views[view] = read_netlist(path, level)
            else:
                views[view], liberty_supplies[view] = read_liberty(path, level)
        except (InputError, UnicodeDecodeError) as error:
            faults.append(f"{view}: {error}")
    # A written view lists the supplies as plain pins, and the netlist may
    # list them as ports. The LEF says which pins are supplies.
    netlist_supplies = set()
    for view, pins in views.items():
        for name in lef_supplies & set(pins):
            del pins[name]
            liberty_supplies.get(view, netlist_supplies).add(name)
    if len(views) == len(readers):
        names, pin_faults = compare_pins(views, lef_supplies, liberty_supplies)
        for view, pins in views.items():
            inputs = sum(1 for direction in pins.values() if direction == "input")
            outputs = sum(1 for direction in pins.values() if direction == "output")
            others = len(pins) - inputs - outputs
            print(f"  {view:12} {len(pins):5} signal pins ({inputs} in, {outputs} out, {others} inout)")
        print(f"  supply pins {' '.join(sorted(lef_supplies)) or 'none'} compared between the LEF and each Liberty view, "
              f"netlist supply ports ({' '.join(sorted(netlist_supplies)) or 'none'}) set aside")
        print(f"  {len(names)} pin names compared in name and direction, {len(pin_faults)} differences")
        faults += pin_faults
    else:
        faults.append("pins not compared: every view must be read first")
    for fault in faults:
        print(f"  FAIL {level}: {fault}")
    return faults


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=pathlib.Path, help="folder holding one folder a level")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--top", action="append", default=[], help="a level that also hands over flat timing reports")
    arguments = parser.parse_args()
    faults = 0
    for top in arguments.top:
        if top not in arguments.levels:
            print(f"FAIL: --top {top} is not among the levels")
            faults += 1
    for level in arguments.levels:
        faults += len(check_level(arguments.root, level, level in arguments.top))
    if faults:
        print(f"HANDOFF CHECK FAILED: {faults} faults in {plural(len(arguments.levels), 'level')}")
        return 1
    print(f"HANDOFF CHECK PASSED: {plural(len(arguments.levels), 'level')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
