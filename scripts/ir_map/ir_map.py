#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import struct
import sys
import tomllib
import zlib

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
POWER_FACTOR = 1.25


class InputError(Exception):
    pass


# CSV READING
def read_rows(path, header, fields):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    if lines[0] != header:
        raise InputError(f"{path} has an unexpected header: {lines[0][:80]!r}")
    if len(lines) == 1:
        raise InputError(f"{path} has a header and no rows")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        # Instance names may hold any character, so the fixed fields are taken from the right.
        parts = line.rsplit(",", fields - 1) if fields == 6 else line.split(",")
        try:
            if len(parts) != fields or not all(parts):
                raise ValueError
            rows.append(parse(parts))
        except ValueError:
            raise InputError(f"{path}:{line_number} cannot be parsed: {line[:80]!r}") from None
    return rows


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def parse(parts):
    if len(parts) == 6:
        instance, terminal, layer, x, y, volts = parts
        return instance.replace("\\", ""), terminal, layer, number(x), number(y), number(volts)
    layer0, x0, y0, layer1, x1, y1, amperes = parts
    return layer0, number(x0), number(y0), layer1, number(x1), number(y1), number(amperes)


# SUPPLY
# The drop is a small difference from the supply, so the supply is taken from the solver's log and never
# worked back from the rounded figures of the report. The log gives three digits, which hold 0.63 V exactly.
def find_supply(run, rails):
    stated = []
    for rail in rails:
        log = run / "ir" / f"{rail}.log"
        if log.is_file():
            stated += [float(value) for value in re.findall(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text())]
    if not any(value > 0 for value in stated):
        raise InputError(f"no supply voltage is stated in {run / 'ir'}/*.log; give --supply")
    return max(stated), f"{run / 'ir'} logs"


# BUMPS
def read_sources(path, rail):
    sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
    if not sources.get(rail):
        raise InputError(f"{path} gives no power.sources for {rail}")
    return [(point[1], point[2]) for point in sources[rail]]


def group_bumps(points, reach=10.0):
    groups = []
    for point in points:
        near = [group for group in groups if any(math.dist(point, other) < reach for other in group)]
        merged = [point] + [other for group in near for other in group]
        groups = [group for group in groups if group not in near] + [merged]
    return [(min(x for x, _ in group), min(y for _, y in group), max(x for x, _ in group), max(y for _, y in group))
            for group in groups]


# PICTURE
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    ".": (0, 0, 0, 0, 0, 0x0C, 0x0C), "-": (0, 0, 0, 0x1F, 0, 0, 0), " ": (0,) * 7,
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03), "m": (0, 0, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F), "o": (0, 0, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0, 0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10), "r": (0, 0, 0x16, 0x19, 0x10, 0x10, 0x10),
}
LEVELS = 200
EMPTY, BLACK, WHITE = LEVELS, LEVELS + 1, LEVELS + 2
RAMP = [(0, 0, 150), (0, 160, 255), (0, 200, 90), (255, 225, 0), (215, 0, 0)]


def palette():
    colours = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        colours.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colours + [(205, 205, 205), (0, 0, 0), (255, 255, 255)]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([WHITE]) * (width * height)

    def box(self, left, top, width, height, colour):
        for row in range(max(top, 0), min(top + height, self.height)):
            start = row * self.width
            self.pixels[start + max(left, 0):start + min(left + width, self.width)] = \
                bytes([colour]) * max(0, min(left + width, self.width) - max(left, 0))

    def outline(self, left, top, width, height, colour):
        for edge in ((left, top, width, 1), (left, top + height - 1, width, 1),
                     (left, top, 1, height), (left + width - 1, top, 1, height)):
            self.box(*edge, colour)

    def text(self, left, top, words, scale=2):
        for index, character in enumerate(words):
            for row, bits in enumerate(GLYPHS[character]):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.box(left + (index * 6 + column) * scale, top + row * scale, scale, scale, BLACK)

    def save(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        raw = b"".join(b"\0" + bytes(self.pixels[row * self.width:(row + 1) * self.width]) for row in range(self.height))
        path.write_bytes(b"\x89PNG\r\n\x1a\n"
                         + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0))
                         + chunk(b"PLTE", bytes(value for colour in palette() for value in colour))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def label(drop, supply):
    return f"{drop * 1e3:.2f} mV {100 * drop / supply:.3f}%"


def draw(path, rail, bins, extent, bin_size, supply, worst, bumps):
    left, bottom, columns, rows = extent
    scale = max(1, min(8, 560 // max(columns, rows)))
    margin, title = 10, 30
    legend_left = margin + columns * scale + 20
    canvas = Canvas(legend_left + 24 + 14 * 12 + margin, title + max(rows * scale, 220) + margin)
    low, high = min(bins.values()), max(bins.values())

    # DROP BINS
    canvas.box(margin, title, columns * scale, rows * scale, EMPTY)
    for (column, row), drop in bins.items():
        level = round((drop - low) / (high - low) * (LEVELS - 1)) if high > low else LEVELS - 1
        canvas.box(margin + column * scale, title + (rows - 1 - row) * scale, scale, scale, level)

    def place(x, y):
        return margin + int((x - left) / bin_size * scale), title + int((rows - (y - bottom) / bin_size) * scale)

    # FEED POINTS AND WORST BIN
    for x0, y0, x1, y1 in bumps:
        (a, b), (c, d) = place(x0, y1), place(x1, y0)
        canvas.outline(a - scale, b - scale, c - a + 2 * scale + 1, d - b + 2 * scale + 1, BLACK)
        canvas.outline(a - scale + 1, b - scale + 1, c - a + 2 * scale - 1, d - b + 2 * scale - 1, WHITE)
    x, y = place(worst[3], worst[4])
    size = 3 * scale
    canvas.outline(x - size, y - size, 2 * size + 1, 2 * size + 1, BLACK)
    canvas.outline(x - size - 1, y - size - 1, 2 * size + 3, 2 * size + 3, WHITE)

    # LEGEND
    canvas.text(margin, 8, f"{rail} drop, mV")
    height = max(rows * scale, 220)
    for offset in range(height):
        canvas.box(legend_left, title + offset, 16, 1, round((1 - offset / (height - 1)) * (LEVELS - 1)))
    canvas.outline(legend_left - 1, title - 1, 18, height + 2, BLACK)
    for share, top in ((1.0, title), (0.5, title + height // 2 - 7), (0.0, title + height - 14)):
        canvas.text(legend_left + 24, top, label(low + share * (high - low), supply))
    canvas.save(path)


# ONE RAIL
def map_rail(run, out, rail, supply, bin_size, sources):
    pins = read_rows(run / "ir" / f"{rail}.voltage.csv", VOLTAGE_HEADER, 6)
    segments = read_rows(run / "ir" / f"{rail}.current.csv", CURRENT_HEADER, 7)

    voltages = sorted(pin[5] for pin in pins)
    ground = voltages[len(voltages) // 2] < supply / 2
    drops = [pin[5] if ground else supply - pin[5] for pin in pins]
    if min(drops) < -1e-3 * supply:
        raise InputError(f"{rail} has a pin {-min(drops) * 1e3:.3g} mV beyond the {supply:g} V supply; the supply is wrong")
    if max(drops) <= 0:
        raise InputError(f"{rail} shows no drop at any pin, so the run drew no current")
    worst_drop, worst = max(zip(drops, pins), key=lambda entry: entry[0])

    xs = [pin[3] for pin in pins] + [segment[i] for segment in segments for i in (1, 4)]
    ys = [pin[4] for pin in pins] + [segment[i] for segment in segments for i in (2, 5)]
    bumps = group_bumps(read_sources(sources, rail)) if sources else []
    xs += [x for box in bumps for x in box[0::2]]
    ys += [y for box in bumps for y in box[1::2]]
    left, bottom = math.floor(min(xs) / bin_size) * bin_size, math.floor(min(ys) / bin_size) * bin_size
    columns = int((max(xs) - left) / bin_size) + 1
    rows = int((max(ys) - bottom) / bin_size) + 1

    bins = {}
    for pin, drop in zip(pins, drops):
        key = (int((pin[3] - left) / bin_size), int((pin[4] - bottom) / bin_size))
        bins[key] = max(bins.get(key, drop), drop)

    picture = out / f"{rail}_drop.png"
    draw(picture, rail, bins, (left, bottom, columns, rows), bin_size, supply, worst, bumps)

    strongest = max(segments, key=lambda segment: abs(segment[6]))
    return [
        f"{rail}: worst drop {worst_drop * 1e3:.3f} mV, {100 * worst_drop / supply:.3f} % of {supply:g} V,"
        f" at {worst[0]} pin {worst[1]} on {worst[2]} ({worst[3]:g}, {worst[4]:g})",
        f"{rail}: at {POWER_FACTOR:g} times the power {POWER_FACTOR * worst_drop * 1e3:.3f} mV,"
        f" {POWER_FACTOR * 100 * worst_drop / supply:.3f} %",
        f"{rail}: {len(pins)} pins in {len(bins)} bins of {bin_size:g} um over {columns * bin_size:g} x {rows * bin_size:g} um,"
        f" bins from {label(min(bins.values()), supply)} to {label(max(bins.values()), supply)}",
        f"{rail}: {len(segments)} grid segments, largest current {abs(strongest[6]) * 1e3:.3g} mA on {strongest[0]}"
        f" ({strongest[1]:g}, {strongest[2]:g}) to {strongest[3]} ({strongest[4]:g}, {strongest[5]:g})",
        f"{rail}: {len(bumps)} bumps drawn" if bumps else f"{rail}: no feed points drawn",
        f"{rail}: map {picture}",
    ]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from a sign-off run's ir folder.")
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, holding ir/NET.voltage.csv")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, help="supply in V, else the run's own figure")
    parser.add_argument("--sources", type=pathlib.Path, help="TOML file with power.sources, drawn as bumps")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = arguments.out / "ir_summary.txt"
    for stale in [summary] + [arguments.out / f"{rail}_drop.png" for rail in arguments.rails]:
        stale.unlink(missing_ok=True)
    try:
        if not (arguments.run / "ir").is_dir():
            raise InputError(f"{arguments.run / 'ir'} is missing, so the sign-off run has not reached its ir check")
        if arguments.supply is not None:
            supply, origin = arguments.supply, "--supply"
        else:
            supply, origin = find_supply(arguments.run, arguments.rails)
        if not 0 < supply < 2:
            raise InputError(f"supply of {supply:g} V from {origin} is not plausible")
        lines = [f"IR drop of {arguments.run}, supply {supply:g} V from {origin}"]
        for rail in arguments.rails:
            lines += map_rail(arguments.run, arguments.out, rail, supply, arguments.bin, arguments.sources)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"IR MAPS FAILED: {error}", file=sys.stderr)
        return 1

    lines.append("Figures are estimates, since they rest on the assumed SRAM powers.")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
