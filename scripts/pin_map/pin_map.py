#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

EDGES = ("north", "east", "south", "west")
ALONG = {"north": "x from the west edge", "south": "x from the west edge",
         "east": "y from the south edge", "west": "y from the south edge"}
SUPPLY_USES = ("POWER", "GROUND")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "PROPERTY", "TAPERRULE", "MUSTJOIN",
                  "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK")
OBS_STATEMENTS = ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.shapes = []


# LEF READING
# Only what a pin map needs is kept, but every line must be a statement that
# LEF allows where it stands, so a truncated or garbled file is refused.
def statement(line, number, path):
    if not line.endswith(";"):
        raise LefError(f"{path}:{number}: statement without ';': {line[:60]!r}")
    return line[:-1].split()


def to_dbu(value, dbu, number, path):
    try:
        return round(float(value) * dbu)
    except ValueError:
        raise LefError(f"{path}:{number}: {value!r} is not a number") from None


def read_lef(path):
    if not path.is_file():
        raise LefError(f"{path} is missing")
    dbu = None
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    context = "library"

    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]

        if context == "library":
            if keyword in HEADER_STATEMENTS:
                statement(line, number, path)
            elif keyword == "UNITS":
                context = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second macro, {words[1]}; one macro a file")
                macro = words[1]
                context = "macro"
            elif line == "END LIBRARY":
                context = "end"
            else:
                raise LefError(f"{path}:{number}: not understood here: {line[:60]!r}")

        elif context == "units":
            if keyword == "DATABASE":
                fields = statement(line, number, path)
                if fields[:2] != ["DATABASE", "MICRONS"] or len(fields) != 3:
                    raise LefError(f"{path}:{number}: not understood: {line[:60]!r}")
                dbu = int(fields[2])
            elif line == "END UNITS":
                context = "library"
            else:
                statement(line, number, path)

        elif context == "macro":
            if keyword == "SIZE":
                fields = statement(line, number, path)
                if len(fields) != 4 or fields[2] != "BY":
                    raise LefError(f"{path}:{number}: not understood: {line[:60]!r}")
                if dbu is None:
                    raise LefError(f"{path}: no DATABASE MICRONS before the macro")
                size = (to_dbu(fields[1], dbu, number, path), to_dbu(fields[3], dbu, number, path))
            elif keyword == "ORIGIN":
                fields = statement(line, number, path)
                if len(fields) != 3 or float(fields[1]) != 0 or float(fields[2]) != 0:
                    raise LefError(f"{path}:{number}: ORIGIN other than 0 0 is not handled")
            elif keyword in MACRO_STATEMENTS:
                statement(line, number, path)
            elif keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1], number)
                pins.append(pin)
                context = "pin"
            elif line == "OBS":
                context = "obs"
            elif line == f"END {macro}":
                context = "library"
            else:
                raise LefError(f"{path}:{number}: not understood in macro {macro}: {line[:60]!r}")

        elif context == "pin":
            if keyword == "USE":
                pin.use = statement(line, number, path)[1]
            elif keyword.startswith(PIN_STATEMENTS):
                statement(line, number, path)
            elif line == "PORT":
                layer = None
                context = "port"
            elif line == f"END {pin.name}":
                context = "macro"
            else:
                raise LefError(f"{path}:{number}: not understood in pin {pin.name}: {line[:60]!r}")

        elif context == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}:{number}: shape of pin {pin.name} before any LAYER")
                fields = statement(line, number, path)[1:]
                if fields[:1] == ["MASK"]:
                    fields = fields[2:]
                if len(fields) < 4 or len(fields) % 2:
                    raise LefError(f"{path}:{number}: not understood: {line[:60]!r}")
                xs = [to_dbu(value, dbu, number, path) for value in fields[0::2]]
                ys = [to_dbu(value, dbu, number, path) for value in fields[1::2]]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "VIA":
                raise LefError(f"{path}:{number}: VIA in the port of pin {pin.name} is not handled")
            elif keyword in ("CLASS", "WIDTH"):
                statement(line, number, path)
            elif line == "END":
                context = "pin"
            else:
                raise LefError(f"{path}:{number}: not understood in a port of {pin.name}: {line[:60]!r}")

        elif context == "obs":
            if line == "END":
                context = "macro"
            elif keyword in OBS_STATEMENTS:
                if keyword != "LAYER":
                    statement(line, number, path)
            else:
                raise LefError(f"{path}:{number}: not understood in OBS: {line[:60]!r}")

        else:
            raise LefError(f"{path}:{number}: text after END LIBRARY")

    if macro is None:
        raise LefError(f"{path} holds no macro")
    if context not in ("library", "end"):
        raise LefError(f"{path} ends inside a {context} section")
    if size is None:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    return macro, size, dbu, pins


# EDGES
# A signal pin must touch exactly one edge of the die. Anything else is a
# fault of the layout or the abstract and stops the map.
def place_pins(size, dbu, pins):
    width, height = size
    placed = []
    errors = []
    for pin in pins:
        if pin.use in SUPPLY_USES:
            continue
        if not pin.shapes:
            errors.append(f"pin {pin.name} has no shape")
            continue
        touched = {}
        for shape in pin.shapes:
            layer, x_low, y_low, x_high, y_high = shape
            for edge, on_edge in (("north", y_high >= height), ("east", x_high >= width),
                                  ("south", y_low <= 0), ("west", x_low <= 0)):
                if on_edge:
                    touched.setdefault(edge, []).append(shape)
        if not touched:
            layer, x_low, y_low, x_high, y_high = pin.shapes[0]
            errors.append(f"pin {pin.name} at ({x_low / dbu:g}, {y_low / dbu:g}) is on no die edge")
            continue
        if len(touched) > 1:
            errors.append(f"pin {pin.name} touches the {' and '.join(sorted(touched))} edges")
            continue
        (edge, shapes), = touched.items()
        if edge in ("north", "south"):
            centre = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2
        else:
            centre = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2
        layers = "/".join(sorted({s[0] for s in shapes}))
        placed.append((edge, centre / dbu, pin.name, layers))
    if errors:
        count = f"{len(errors)} pin" + ("s" if len(errors) > 1 else "")
        raise LefError(f"{count} cannot be placed on an edge:\n  " + "\n  ".join(errors))
    if not placed:
        raise LefError("no signal pins")
    return placed


# RUNS ALONG AN EDGE
# Neighbouring pins of one bus on one layer whose bits step by one in a
# single direction make one row.
def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    rows = []
    for edge_name, centre, name, layer in sorted(pins, key=lambda pin: pin[1]):
        bus, bit = split_name(name)
        if rows:
            row = rows[-1]
            step = bit - row["bits"][-1] if bit is not None and row["bits"][-1] is not None else None
            if (row["bus"] == bus and row["layer"] == layer and step in (1, -1)
                    and (row["step"] is None or row["step"] == step)):
                row["bits"].append(bit)
                row["step"] = step
                row["last"] = centre
                continue
        rows.append({"bus": bus, "layer": layer, "bits": [bit], "step": None, "first": centre, "last": centre})
    return rows


def port_text(row):
    bits = row["bits"]
    if bits[0] is None:
        return row["bus"]
    if len(bits) == 1:
        return f"{row['bus']}[{bits[0]}]"
    return f"{row['bus']}[{bits[0]}:{bits[-1]}]"


# RST
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return lines + [""]


def write_map(lef, output, macro, size, dbu, pins, placed):
    by_edge = {edge: [pin for pin in placed if pin[0] == edge] for edge in EDGES}
    lines = [f".. Written by scripts/pin_map/pin_map.py from {lef}.", ""]

    summary = []
    for edge in EDGES:
        edge_pins = by_edge[edge]
        if not edge_pins:
            summary.append([edge, "0", "", "", ""])
            continue
        centres = [pin[1] for pin in edge_pins]
        layers = ", ".join(sorted({pin[3] for pin in edge_pins}))
        summary.append([edge, f"{len(edge_pins):,}", f"{min(centres):.3f}", f"{max(centres):.3f}", layers])
    lines += list_table(f"``{macro}``, {size[0] / dbu:g} x {size[1] / dbu:g} um, signal pins by edge",
                        ["edge", "pins", "first centre (um)", "last centre (um)", "layers"], summary)

    for edge in EDGES:
        if not by_edge[edge]:
            continue
        rows = [[f"``{port_text(row)}``", f"{len(row['bits'])}", f"{row['first']:.3f}", f"{row['last']:.3f}",
                 row["layer"]] for row in runs(by_edge[edge])]
        lines += list_table(f"{edge.capitalize()} edge ({ALONG[edge]})",
                            ["port", "pins", "first centre (um)", "last centre (um)", "layer"], rows)

    supplies = [[f"``{pin.name}``", pin.use.lower(), ", ".join(sorted({shape[0] for shape in pin.shapes})),
                 f"{len(pin.shapes)}"] for pin in pins if pin.use in SUPPLY_USES]
    if supplies:
        lines += list_table("Supply pins", ["net", "use", "layers", "shapes"], supplies)

    partial = output.with_name(output.name + ".new")
    partial.write_text("\n".join(lines).rstrip() + "\n")
    os.replace(partial, output)


def main():
    parser = argparse.ArgumentParser(description="RST pin map of a block LEF, by die edge")
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        macro, size, dbu, pins = read_lef(arguments.lef)
        placed = place_pins(size, dbu, pins)
        write_map(arguments.lef, arguments.output, macro, size, dbu, pins, placed)
    except (LefError, OSError) as error:
        print(f"PIN MAP FAILED: {error}", file=sys.stderr)
        return 1

    counts = ", ".join(f"{edge} {sum(pin[0] == edge for pin in placed)}" for edge in EDGES)
    print(f"{arguments.output}: {macro}, {len(placed)} signal pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
