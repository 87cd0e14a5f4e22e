#!/usr/bin/env python3
"""Routing demand by channel"""

import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
USE_LIMITS = (0.5, 0.6, 0.7)
CLUSTER_REACH = 3
EXAMPLE_NETS = 8
SEARCH_DEPTH = 3
SEARCH_FANOUT = 16
LINK = re.compile(r"g_link\\?\[(\d+)\\?\]")


def fail(message):
    print(f"channel_demand: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"channel_demand: {message}", flush=True)


def open_input(path):
    try:
        handle = open(path)
        handle.readline()
        handle.seek(0)
        return handle
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def print_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    for index, row in enumerate(cells):
        first = row[0].ljust(widths[0])
        rest = [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join([first] + rest).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()


# Technology LEF

def find_tech_lef():
    if os.environ.get("TECH_LEF"):
        return os.environ["TECH_LEF"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("set FLOW_HOME or TECH_LEF to find the routing layer directions")
    platform = os.environ.get("PLATFORM", "sky130hd")
    found = sorted(glob.glob(os.path.join(flow_home, "platforms", platform, "lef", "*.tlef")))
    if not found:
        fail(f"no technology LEF in {flow_home}/platforms/{platform}/lef")
    return found[0]


def read_tech_lef(path):
    layers = {}
    current = None
    in_table = False
    with open_input(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if current is None:
                if words[0] == "LAYER" and len(words) == 2:
                    current = {"name": words[1]}
                continue
            if words[0] == "END" and words[1:2] == [current["name"]]:
                if current.get("type") == "ROUTING":
                    layers[current["name"]] = current
                current = None
                in_table = False
                continue
            if words[0] == "TYPE":
                current["type"] = words[1]
            elif words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif words[0] == "PITCH":
                current["pitch"] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif words[0] == "WIDTH" and in_table:
                current.setdefault("spacing", float(words[2]))
            elif words[0] == "WIDTH":
                current.setdefault("width", float(words[1]))
            elif words[0] == "SPACING":
                current.setdefault("spacing", float(words[1]))
            if ";" in words:
                in_table = False
    for name in SIGNAL_LAYERS:
        layer = layers.get(name)
        if layer is None or not {"direction", "pitch", "width", "spacing"} <= layer.keys():
            fail(f"{path}: no complete routing layer {name}")
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{path}: layer {name} has direction {layer['direction']}")
    return layers


# SRAM LEF

def read_sram_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open_input(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and size is None and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                if len(numbers) < 4:
                    fail(f"{path}: unreadable RECT of pin {pin}")
                pins[pin]["rects"].append((layer,) + tuple(numbers[-4:]))
    if macro is None or size is None:
        fail(f"{path}: no MACRO or SIZE")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        fail(f"{path}: no signal pins")
    return macro, size, signal_pins


def pin_edges(pins, size, tolerance=0.01):
    """Map each pin to the macro edges (west, east, south, north) that it touches, unrotated"""
    width, height = size
    edges = {}
    for name, pin in pins.items():
        touched = set()
        for _, x0, y0, x1, y1 in pin["rects"]:
            if x0 <= tolerance:
                touched.add("west")
            if x1 >= width - tolerance:
                touched.add("east")
            if y0 <= tolerance:
                touched.add("south")
            if y1 >= height - tolerance:
                touched.add("north")
        edges[name] = touched
    return edges


ORIENT_EDGES = {
    "N": {},
    "FS": {"north": "south", "south": "north"},
    "FN": {"east": "west", "west": "east"},
    "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
}


# Congestion report

def read_report(path):
    edges = []
    entry = None
    with open_input(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                if entry is not None:
                    fail(f"{path}:{number}: previous violation has no bbox")
                words = text.split(":", 1)[1].split()
                if not words or words[0] not in ("Horizontal", "Vertical"):
                    fail(f"{path}:{number}: unknown violation type")
                entry = {"direction": words[0], "nets": []}
                continue
            if entry is None:
                fail(f"{path}:{number}: line outside a violation: {text[:60]}")
            if text.startswith("srcs:"):
                entry["nets"] = [word[4:] for word in text.split()[1:] if word.startswith("net:")]
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
                if not match:
                    fail(f"{path}:{number}: unreadable comment")
                entry["capacity"], entry["usage"], entry["excess"] = (int(value) for value in match.groups())
            elif text.startswith("bbox"):
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
                if not match or "excess" not in entry:
                    fail(f"{path}:{number}: unreadable bbox or no congestion figure")
                entry["box"] = tuple(float(value) for value in match.groups())
                edges.append(entry)
                entry = None
            else:
                fail(f"{path}:{number}: unrecognised line: {text[:60]}")
    if entry is not None:
        fail(f"{path}: last violation has no bbox")
    return edges


def cluster_edges(edges, reach):
    """Group overflowing gcells whose centres lie within reach (um) of each other"""
    parent = list(range(len(edges)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    centres = [((e["box"][0] + e["box"][2]) / 2, (e["box"][1] + e["box"][3]) / 2) for e in edges]
    for first in range(len(edges)):
        for second in range(first + 1, len(edges)):
            if abs(centres[first][0] - centres[second][0]) <= reach and abs(centres[first][1] - centres[second][1]) <= reach:
                parent[root(first)] = root(second)
    groups = defaultdict(list)
    for index, edge in enumerate(edges):
        groups[root(index)].append(edge)
    return sorted(groups.values(), key=lambda group: -sum(edge["excess"] for edge in group))


# Regions

class Region:
    def __init__(self, name, horizontal, box, layers):
        self.name = name
        self.horizontal = horizontal
        self.box = box
        self.along = [name for name in SIGNAL_LAYERS if (layers[name]["direction"] == "HORIZONTAL") == horizontal]
        self.wire = Counter()
        self.crossings = {}
        self.free = {}
        self.total_tracks = {}

    def width(self):
        x0, y0, x1, y1 = self.box
        return y1 - y0 if self.horizontal else x1 - x0

    def length(self):
        x0, y0, x1, y1 = self.box
        return x1 - x0 if self.horizontal else y1 - y0

    def set_cuts(self, grid):
        origin, step = grid[0] if self.horizontal else grid[1]
        x0, y0, x1, y1 = self.box
        low, high = (x0, x1) if self.horizontal else (y0, y1)
        self.first_cut = (low - origin) // step + 1
        self.last_cut = -((origin - high) // step) - 1
        if self.last_cut < self.first_cut:
            fail(f"{self.name} is shorter than one gcell")
        count = self.last_cut - self.first_cut + 1
        self.cut_origin, self.cut_step = origin, step
        for layer in self.along:
            self.crossings[layer] = [0] * (count + 1)
        self.cut_nets = [[] for _ in range(count)]

    def cut_position(self, offset):
        return self.cut_origin + (self.first_cut + offset) * self.cut_step


def link_label(name):
    match = LINK.search(name)
    return match.group(1) if match else name.replace("\\", "")


def build_regions(core, macros, size_db, layers, grid):
    if not macros:
        fail("no SRAM placements in the DEF")
    width, height = size_db
    for name, x, y, orient in macros:
        if orient not in ORIENT_EDGES:
            fail(f"{name} has orientation {orient}, only N, S, FN and FS are handled")
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            fail(f"{name} lies outside the core")

    # Group SRAMs into rows by their y
    rows = defaultdict(list)
    for macro in macros:
        rows[macro[2]].append(macro)
    row_ys = sorted(rows)
    for lower, upper in zip(row_ys, row_ys[1:]):
        if upper < lower + height:
            fail("SRAM rows overlap in y")
    for y in row_ys:
        rows[y].sort(key=lambda macro: macro[1])
        for left, right in zip(rows[y], rows[y][1:]):
            if right[1] < left[1] + width:
                fail(f"{link_label(left[0])} and {link_label(right[0])} overlap")

    if len(row_ys) == 2:
        row_names = ["south", "north"]
    else:
        row_names = [f"row {index}" for index in range(len(row_ys))]

    # Channels between the core edges and the rows
    regions = []
    bounds = [core[1]] + [edge for y in row_ys for edge in (y, y + height)] + [core[3]]
    for index in range(len(row_ys) + 1):
        bottom, top = bounds[2 * index], bounds[2 * index + 1]
        if index == 0:
            name = "south channel"
        elif index == len(row_ys):
            name = "north channel"
        elif len(row_ys) == 2:
            name = "middle channel"
        else:
            name = f"channel {index - 1}/{index}"
        if top <= bottom:
            fail(f"{name} has no height")
        regions.append(Region(name, True, (core[0], bottom, core[2], top), layers))

    # Strips and gaps beside and between the SRAMs of each row
    for y, row_name in zip(row_ys, row_names):
        row = rows[y]
        edges = [core[0]] + [edge for _, x, _, _ in row for edge in (x, x + width)] + [core[2]]
        for index in range(len(row) + 1):
            left, right = edges[2 * index], edges[2 * index + 1]
            if index == 0:
                name = f"west strip {row_name}"
            elif index == len(row):
                name = f"east strip {row_name}"
            else:
                name = f"gap {link_label(row[index - 1][0])}/{link_label(row[index][0])}"
            if right <= left:
                say(f"{name} has no width and is left out")
                continue
            regions.append(Region(name, False, (left, y, right, y + height), layers))

    for region in regions:
        region.set_cuts(grid)
    return regions, rows, row_ys


def locate(regions, x, y):
    for region in regions:
        x0, y0, x1, y1 = region.box
        if x0 <= x < x1 and y0 <= y < y1:
            return region.name
    return "over SRAMs or outside the core"


# DEF reader

def parse_vias(statement):
    """Metal rectangles of one via in the DEF VIAS section, relative to its origin"""
    words = statement.split()
    name = words[1]
    rects = []
    if "VIARULE" in words:
        def numbers(key, count):
            if key not in words:
                return None
            start = words.index(key) + 1
            return [int(value) for value in words[start:start + count]]
        cut = numbers("CUTSIZE", 2)
        spacing = numbers("CUTSPACING", 2)
        enclosure = numbers("ENCLOSURE", 4)
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        rows, columns = numbers("ROWCOL", 2) or (1, 1)
        origin = numbers("ORIGIN", 2) or (0, 0)
        offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
        if cut is None or spacing is None or enclosure is None:
            return name, None
        array_x = columns * cut[0] + (columns - 1) * spacing[0]
        array_y = rows * cut[1] + (rows - 1) * spacing[1]
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (layers[0], enclosure[0:2], offset[0:2]),
            (layers[2], enclosure[2:4], offset[2:4]),
        ):
            half_x = array_x / 2 + enclose_x
            half_y = array_y / 2 + enclose_y
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            rects.append((layer, math.floor(centre_x - half_x), math.floor(centre_y - half_y),
                          math.ceil(centre_x + half_x), math.ceil(centre_y + half_y)))
        return name, rects
    for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        rects.append((match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return name, rects or None


def wiring_items(words, start, end):
    """Yield ('point', x, y), ('via', name) and ('break',) from one wiring statement"""
    index = start
    last_x = last_y = None
    while index < end:
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last_x = last_x if values[0] == "*" else int(values[0])
            last_y = last_y if values[1] == "*" else int(values[1])
            yield ("point", last_x, last_y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            yield ("break",)
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word in ("+", "TAPER", ";") or re.match(r"-?\d+$", word):
            index += 1
        else:
            yield ("via", word)
            index += 1


def merge_intervals(intervals):
    intervals.sort()
    merged = []
    for low, high in intervals:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def unit_of_name(name):
    name = name.replace("\\", "")
    if name.startswith("PIN "):
        return "port " + re.sub(r"\[\d+\]$", "", name[4:])
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


class Design:
    def __init__(self, layers, macro_name, macro_size, overflow):
        self.layers = layers
        self.macro_name = macro_name
        self.macro_size = macro_size
        self.overflow = overflow
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.grid = [None, None]
        self.vias = {}
        self.macros = []
        self.special = {name: [] for name in SIGNAL_LAYERS}
        self.special_vias_unknown = Counter()
        self.special_statements = 0
        self.regions = None
        self.total_wire = Counter()
        self.net_names = []
        self.net_pins = []
        self.odd_segments = 0

    # Header, vias and components

    def read(self, path):
        section = None
        statement = []
        with open_input(path) as def_file:
            for line in def_file:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    keyword = words[0]
                    if keyword == "UNITS":
                        self.units = int(words[3])
                    elif keyword == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif keyword == "ROW":
                        self.rows.append(words)
                    elif keyword == "TRACKS":
                        self.read_tracks(words)
                    elif keyword == "GCELLGRID":
                        axis = 0 if words[1] == "X" else 1
                        if self.grid[axis] is None:
                            self.grid[axis] = (int(words[2]), int(words[6]))
                    elif keyword in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                        section = keyword
                        if keyword == "NETS":
                            self.start_nets()
                    continue
                if line.startswith("END "):
                    if statement and section == "NETS":
                        self.finish_net(statement)
                    statement = []
                    section = None
                    continue
                if section == "VIAS":
                    statement.append(line)
                    if ";" in line:
                        name, rects = parse_vias(" ".join(statement))
                        if rects:
                            self.vias[name] = rects
                        statement = []
                elif section == "COMPONENTS":
                    if statement or self.macro_name in line:
                        statement.append(line)
                        if ";" in line:
                            self.read_component(" ".join(statement))
                            statement = []
                elif section == "SPECIALNETS":
                    words = line.split()
                    if words and words[0] in ("+", "NEW"):
                        self.read_special_wiring(words)
                elif section == "NETS":
                    words = line.split()
                    if words and words[0] == "-" and statement:
                        fail(f"net {statement[1]} has no closing semicolon")
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        self.finish_net(statement)
                        statement = []
        if self.regions is None:
            fail(f"{path}: no NETS section")
        if not self.net_names:
            fail(f"{path}: NETS section holds no nets")

    def read_tracks(self, words):
        axis = words[1]
        start, count, step = int(words[2]), int(words[4]), int(words[6])
        for layer in words[words.index("LAYER") + 1:]:
            if layer == ";":
                break
            self.tracks[(layer, axis)] = (start, count, step)

    def read_component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.S)
        if match and match.group(2) == self.macro_name:
            self.macros.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))

    # Special nets

    def read_special_wiring(self, words):
        if words[0] == "+" and words[1] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if words[1] == "RECT" and words[2] in self.special:
                x0, y0, x1, y1 = (int(value) for value in words[3:] if re.match(r"-?\d+$", value))
                self.special[words[2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            return
        start = 2 if words[0] == "+" else 1
        if words[start - 1] == "SHIELD":
            start += 1
        layer = words[start]
        width = int(words[start + 1])
        half = width // 2
        self.special_statements += 1
        previous = None
        for item in wiring_items(words, start + 2, len(words)):
            if item[0] == "point":
                point = item[1:]
                if previous is not None and layer in self.special and width > 0:
                    (x0, y0), (x1, y1) = previous, point
                    if y0 == y1:
                        self.special[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    elif x0 == x1:
                        self.special[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                previous = point
            elif item[0] == "via" and previous is not None:
                rects = self.vias.get(item[1])
                if rects is None:
                    self.special_vias_unknown[item[1]] += 1
                    continue
                for via_layer, x0, y0, x1, y1 in rects:
                    if via_layer in self.special:
                        self.special[via_layer].append((previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))

    # Regions, made once the placement is known

    def start_nets(self):
        if self.units is None or self.die is None:
            fail("DEF has no UNITS or DIEAREA before NETS")
        if not self.rows:
            fail("DEF has no ROW statements to give the core area")
        self.core = self.core_area()
        for axis in (0, 1):
            if self.grid[axis] is None:
                say(f"no GCELLGRID {'XY'[axis]} in the DEF, cutting every 6.9 um")
                self.grid[axis] = (0, round(6.9 * self.units))
        self.size_db = tuple(round(value * self.units) for value in self.macro_size)
        say(f"{len(self.macros)} {self.macro_name} placements")
        self.regions, self.sram_rows, self.row_ys = build_regions(self.core, self.macros, self.size_db, self.layers, self.grid)

        # Group the overflow into spots and keep their gcells for the net search
        self.hot_spots = cluster_edges(self.overflow, CLUSTER_REACH * self.grid[0][1] / self.units)
        self.spot_nets = [set() for _ in self.hot_spots]
        self.spot_boxes = []
        for spot in self.hot_spots:
            boxes = []
            for edge in spot:
                x0, y0, x1, y1 = (round(value * self.units) for value in edge["box"])
                boxes.append((edge["direction"] == "Horizontal", x0, y0, x1, y1))
            self.spot_boxes.append((min(box[1] for box in boxes), min(box[2] for box in boxes),
                                    max(box[3] for box in boxes), max(box[4] for box in boxes), boxes))
        say(f"{len(self.regions)} regions, reading the routed nets")

    def core_area(self):
        row_ys = sorted({int(words[4]) for words in self.rows})
        row_height = min((upper - lower for lower, upper in zip(row_ys, row_ys[1:])), default=None)
        if row_height is None:
            fail("a single ROW gives no row height")
        lefts, rights = [], []
        for words in self.rows:
            x = int(words[3])
            count = int(words[7])
            step = int(words[11]) if "STEP" in words else 0
            lefts.append(x)
            rights.append(x + count * step)
        return (min(lefts), row_ys[0], max(rights), row_ys[-1] + row_height)

    # Signal nets

    def finish_net(self, words):
        if len(words) < 3 or words[0] != "-":
            fail(f"unreadable net statement starting {' '.join(words[:4])}")
        net_id = len(self.net_names)
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pins.append("PIN " + words[index + 2] if words[index + 1] == "PIN" else words[index + 1])
            index = close + 1
        self.net_names.append(words[1])
        self.net_pins.append(pins)

        # Collect the wire segments by layer and track
        horizontal = defaultdict(list)
        vertical = defaultdict(list)
        while index < len(words):
            if words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                index += 1
                continue
            layer = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] not in ("NEW", "+", ";"):
                end += 1
            if layer in SIGNAL_LAYERS:
                previous = None
                for item in wiring_items(words, index + 2, end):
                    if item[0] == "point":
                        point = item[1:]
                        if previous is not None and point != previous:
                            if previous[1] == point[1]:
                                horizontal[(layer, point[1])].append((min(previous[0], point[0]), max(previous[0], point[0])))
                            elif previous[0] == point[0]:
                                vertical[(layer, point[0])].append((min(previous[1], point[1]), max(previous[1], point[1])))
                            else:
                                self.odd_segments += 1
                        previous = point
                    elif item[0] == "break":
                        previous = None
            index = end
        self.account(net_id, horizontal, True)
        self.account(net_id, vertical, False)

    def account(self, net_id, segments, horizontal_wire):
        for (layer, fixed), intervals in segments.items():
            preferred = (self.layers[layer]["direction"] == "HORIZONTAL") == horizontal_wire
            for low, high in merge_intervals(intervals):
                self.total_wire[layer] += high - low
                for region in self.regions:
                    x0, y0, x1, y1 = region.box
                    if horizontal_wire:
                        if not y0 <= fixed < y1:
                            continue
                        start, stop = max(low, x0), min(high, x1)
                    else:
                        if not x0 <= fixed < x1:
                            continue
                        start, stop = max(low, y0), min(high, y1)
                    if stop <= start:
                        continue
                    region.wire[layer] += stop - start
                    if preferred and region.horizontal == horizontal_wire and layer in region.crossings:
                        first = max((low - region.cut_origin) // region.cut_step + 1, region.first_cut)
                        last = min(-((region.cut_origin - high) // region.cut_step) - 1, region.last_cut)
                        if first <= last:
                            counts = region.crossings[layer]
                            counts[first - region.first_cut] += 1
                            counts[last - region.first_cut + 1] -= 1
                            for offset in range(first - region.first_cut, last - region.first_cut + 1):
                                region.cut_nets[offset].append(net_id)
                if preferred:
                    self.mark_spots(net_id, horizontal_wire, fixed, low, high)

    def mark_spots(self, net_id, horizontal_wire, fixed, low, high):
        for spot_index, (bx0, by0, bx1, by1, boxes) in enumerate(self.spot_boxes):
            if horizontal_wire:
                if not (by0 <= fixed < by1 and low < bx1 and high > bx0):
                    continue
            elif not (bx0 <= fixed < bx1 and low < by1 and high > by0):
                continue
            for box_horizontal, x0, y0, x1, y1 in boxes:
                if box_horizontal != horizontal_wire:
                    continue
                if horizontal_wire and y0 <= fixed < y1 and low < x1 and high > x0:
                    self.spot_nets[spot_index].add(net_id)
                    break
                if not horizontal_wire and x0 <= fixed < x1 and low < y1 and high > y0:
                    self.spot_nets[spot_index].add(net_id)
                    break

    # Tracks and the cuts

    def track_range(self, layer, low, high):
        axis = "Y" if self.layers[layer]["direction"] == "HORIZONTAL" else "X"
        start, count, step = self.tracks[(layer, axis)]
        first = max(0, -((start - low) // step))
        last = min(count - 1, (high - start) // step)
        return start, step, first, last

    def measure_cuts(self):
        margins = {}
        index = {}
        for layer in SIGNAL_LAYERS:
            spec = self.layers[layer]
            margins[layer] = spec["spacing"] * self.units + spec["width"] * self.units / 2
            horizontal_layer = spec["direction"] == "HORIZONTAL"
            origin, step = self.grid[0] if horizontal_layer else self.grid[1]
            by_cut = defaultdict(list)
            for rect in self.special[layer]:
                low, high = (rect[0], rect[2]) if horizontal_layer else (rect[1], rect[3])
                for cut in range((low - origin) // step + 1, -((origin - high) // step)):
                    by_cut[cut].append(rect)
            index[layer] = by_cut

        for region in self.regions:
            x0, y0, x1, y1 = region.box
            low, high = (y0, y1) if region.horizontal else (x0, x1)
            for layer in region.along:
                start, step, first, last = self.track_range(layer, low, high)
                counts = region.crossings[layer]
                running = 0
                crossings, free = [], []
                for offset in range(region.last_cut - region.first_cut + 1):
                    running += counts[offset]
                    crossings.append(running)
                    blocked = set()
                    for rect in index[layer].get(region.first_cut + offset, ()):
                        edge_low, edge_high = (rect[1], rect[3]) if region.horizontal else (rect[0], rect[2])
                        if edge_high + margins[layer] <= low or edge_low - margins[layer] >= high:
                            continue
                        blocked_first = max(first, math.floor((edge_low - margins[layer] - start) / step) + 1)
                        blocked_last = min(last, math.ceil((edge_high + margins[layer] - start) / step) - 1)
                        blocked.update(range(blocked_first, blocked_last + 1))
                    free.append(last - first + 1 - len(blocked))
                region.crossings[layer] = crossings
                region.free[layer] = free
                region.total_tracks[layer] = last - first + 1

    # Units of the nets around a hot spot

    def unit_index(self):
        self.instance_nets = defaultdict(list)
        self.ports = set()
        for net_id, pins in enumerate(self.net_pins):
            for pin in pins:
                if pin.startswith("PIN "):
                    self.ports.add(re.sub(r"\[\d+\]$", "", pin[4:]))
                else:
                    self.instance_nets[pin].append(net_id)
        self.net_ids = {name: net_id for net_id, name in enumerate(self.net_names)}
        self.unit_cache = {}

    def named_units(self, net_id):
        units = {unit_of_name(pin) for pin in self.net_pins[net_id]} | {unit_of_name(self.net_names[net_id])}
        units.discard(None)
        return units

    def net_units(self, net_id):
        if net_id in self.unit_cache:
            return self.unit_cache[net_id]
        name = self.net_names[net_id]
        tree = re.match(r"(.+?)_\d+_\d+$", name)
        if name.startswith("clknet_"):
            units = {"clock tree"}
        elif tree and tree.group(1) in self.ports:
            units = {f"buffer tree of {tree.group(1)}"}
        else:
            units = self.named_units(net_id)

        # Search through numbered cells for the nearest named flops or ports
        seen = {net_id}
        frontier = [net_id]
        for _ in range(SEARCH_DEPTH):
            if units or not frontier:
                break
            reached = []
            for net in frontier:
                for pin in self.net_pins[net]:
                    for other in self.instance_nets.get(pin, ()):
                        if other not in seen and len(self.net_pins[other]) <= SEARCH_FANOUT:
                            seen.add(other)
                            reached.append(other)
            for net in reached:
                units |= self.named_units(net)
            frontier = reached
        self.unit_cache[net_id] = units or {"unnamed logic"}
        return self.unit_cache[net_id]

    def unit_summary(self, nets, limit=8):
        units = Counter()
        for net_id in nets:
            units.update(self.net_units(net_id))
        ranked = sorted(units.items(), key=lambda item: (-item[1], item[0]))
        return ", ".join(f"{unit} {count}" for unit, count in ranked[:limit])


# Reports

def micron(value, units, digits=2):
    return f"{value / units:.{digits}f}"


def percent(value):
    return f"{100 * value:.0f}%"


def print_layers(design, tech_path):
    print(f"Routing layers (directions from {tech_path}, tracks from the DEF)")
    rows = []
    for layer in SIGNAL_LAYERS:
        spec = design.layers[layer]
        axis = "Y" if spec["direction"] == "HORIZONTAL" else "X"
        if (layer, axis) not in design.tracks:
            fail(f"DEF has no TRACKS {axis} for {layer}")
        step = design.tracks[(layer, axis)][2] / design.units
        if abs(step - spec["pitch"]) > 1e-6:
            say(f"{layer}: DEF track step {step} um differs from the LEF pitch {spec['pitch']} um")
        rows.append([layer, spec["direction"].lower(), f"{spec['pitch']:.2f}", f"{step:.2f}",
                     f"{spec['width']:.2f}", f"{spec['spacing']:.2f}", len(design.special[layer])])
    print_table(["layer", "direction", "LEF pitch um", "DEF step um", "width um", "spacing um", "PDN shapes"], rows)


def print_geometry(design):
    units = design.units
    die = design.die
    core = design.core
    print(f"Die {micron(die[2] - die[0], units)} x {micron(die[3] - die[1], units)} um, "
          f"core {micron(core[2] - core[0], units)} x {micron(core[3] - core[1], units)} um "
          f"from ({micron(core[0], units)}, {micron(core[1], units)}), "
          f"gcell {micron(design.grid[0][1], units)} x {micron(design.grid[1][1], units)} um")
    print()
    rows = []
    for y in reversed(design.row_ys):
        for name, x, _, orient in design.sram_rows[y]:
            rows.append([f"link {link_label(name)}", micron(x, units), micron(y, units), orient])
    print_table(["SRAM", "x um", "y um", "orientation"], rows)


def print_wire(design):
    units = design.units
    print("Routed wire length by region (mm)")
    rows = []
    inside = Counter()
    for region in design.regions:
        inside.update(region.wire)
        rows.append([region.name, micron(region.width(), units), micron(region.length(), units)]
                    + [f"{region.wire[layer] / units / 1000:.1f}" for layer in SIGNAL_LAYERS]
                    + [f"{sum(region.wire.values()) / units / 1000:.1f}"])
    rest = Counter({layer: design.total_wire[layer] - inside[layer] for layer in SIGNAL_LAYERS})
    for label, counter in (("all regions", inside), ("over SRAMs, core margin", rest), ("whole layout", design.total_wire)):
        rows.append([label, "", ""] + [f"{counter[layer] / units / 1000:.1f}" for layer in SIGNAL_LAYERS]
                    + [f"{sum(counter[layer] for layer in SIGNAL_LAYERS) / units / 1000:.1f}"])
    print_table(["region", "width um", "length um"] + list(SIGNAL_LAYERS) + ["total"], rows)


def region_use(region):
    """Per layer and combined: cuts, peak wires, peak use, mean use and free tracks per um"""
    result = {}
    width_um = region.width()
    cut_count = len(next(iter(region.crossings.values())))
    per_cut_total = [0] * cut_count
    per_cut_free = [0] * cut_count
    for layer in region.along:
        crossings, free = region.crossings[layer], region.free[layer]
        uses = [count / tracks for count, tracks in zip(crossings, free) if tracks > 0]
        if not uses:
            fail(f"{region.name}: no free {layer} track on any cut")
        result[layer] = {
            "tracks": region.total_tracks[layer],
            "free": sum(free) / len(free),
            "peak at": crossings.index(max(crossings)),
            "peak wires": max(crossings),
            "peak use": max(uses),
            "mean use": sum(uses) / len(uses),
            "free per width": sum(free) / len(free) / width_um,
        }
        for cut in range(cut_count):
            per_cut_total[cut] += crossings[cut]
            per_cut_free[cut] += free[cut]
    uses = [count / tracks for count, tracks in zip(per_cut_total, per_cut_free) if tracks > 0]
    result["combined"] = {
        "tracks": sum(region.total_tracks[layer] for layer in region.along),
        "free": sum(per_cut_free) / cut_count,
        "peak at": per_cut_total.index(max(per_cut_total)),
        "peak wires": max(per_cut_total),
        "peak use": max(uses),
        "mean use": sum(uses) / len(uses),
        "free per width": sum(per_cut_free) / cut_count / width_um,
    }
    result["cuts"] = cut_count
    return result


def print_crossings(design, uses):
    print("Wires crossing the cuts, against the tracks each cut offers (PDN tracks taken off)")
    rows = []
    for region in design.regions:
        use = uses[region.name]
        for layer in region.along + ["combined"]:
            figures = use[layer]
            rows.append([region.name if layer == region.along[0] else "", use["cuts"] if layer == region.along[0] else "",
                         layer, figures["tracks"], f"{figures['free']:.0f}", figures["peak wires"],
                         micron(region.cut_position(figures["peak at"]), design.units, 1),
                         percent(figures["peak use"]), percent(figures["mean use"])])
    print_table(["region", "cuts", "layer", "tracks", "free", "peak wires", "peak at um", "peak use", "mean use"], rows)
    print("A channel is cut at x positions and a gap or strip at y positions.")
    print("Free tracks leave out those that PDN shapes block, but not those under cell pins.")
    print()


def print_peak_units(design, uses):
    print("Units of the wires crossing the combined peak cut (a net counts once for each unit it reaches)")
    rows = []
    for region in design.regions:
        offset = uses[region.name]["combined"]["peak at"]
        nets = set(region.cut_nets[offset])
        rows.append([region.name, micron(region.cut_position(offset), design.units, 1), len(nets),
                     design.unit_summary(nets, 6)])
    print_table(["region", "cut at um", "nets", "units"], rows)


def print_overflow(design, reports):
    print("Global router overflow by region (tracks)")
    headers = ["region"]
    columns = []
    for path, edges in reports:
        label = os.path.basename(path)
        headers += [f"{label} edges", "tracks", "horizontal", "vertical"]
        by_region = defaultdict(Counter)
        for edge in edges:
            x0, y0, x1, y1 = edge["box"]
            name = locate(design.regions, (x0 + x1) / 2 * design.units, (y0 + y1) / 2 * design.units)
            by_region[name]["edges"] += 1
            by_region[name]["tracks"] += edge["excess"]
            by_region[name][edge["direction"]] += edge["excess"]
        columns.append(by_region)
    names = [region.name for region in design.regions] + ["over SRAMs or outside the core", "total"]
    rows = []
    for name in names:
        row = [name]
        for by_region in columns:
            counter = by_region[name] if name != "total" else sum(by_region.values(), Counter())
            row += [counter["edges"], counter["tracks"], counter["Horizontal"], counter["Vertical"]]
        if name == "over SRAMs or outside the core" and all(value == 0 for value in row[1:]):
            continue
        rows.append(row)
    print_table(headers, rows)


def print_pins(design, edges_of_pin):
    print("SRAM pins on the side edges and the region each faces")
    width, height = design.size_db
    facing = defaultdict(lambda: defaultdict(list))
    for y in design.row_ys:
        for name, x, _, orient in design.sram_rows[y]:
            swap = ORIENT_EDGES[orient]
            probes = {"west": (x - 1, y + height // 2), "east": (x + width, y + height // 2),
                      "south": (x + width // 2, y - 1), "north": (x + width // 2, y + height)}
            for pin, edges in edges_of_pin.items():
                for edge in edges:
                    placed = swap.get(edge, edge)
                    region = locate(design.regions, *probes[placed])
                    facing[region][(link_label(name), placed)].append(pin)
    rows = []
    for region in design.regions:
        groups = facing.get(region.name, {})
        total = sum(len(pins) for pins in groups.values())
        detail = ", ".join(f"link {link} {edge} {len(pins)}" for (link, edge), pins in sorted(groups.items()))
        rows.append([region.name, total, detail])
    print_table(["region", "pins", "from"], rows)
    side = sorted(pin for pin, edges in edges_of_pin.items() if edges & {"west", "east"})
    print("Side pins: " + " ".join(f"{pin} ({'/'.join(sorted(edges_of_pin[pin]))})" for pin in side))
    print()


def print_widths(design, uses):
    units = design.units
    print("Channel width at which the peak crossing count uses at most the given share of free tracks (um)")
    rows = []
    for region in design.regions:
        use = uses[region.name]
        combined = use["combined"]
        row = [region.name, micron(region.width(), units), combined["peak wires"], f"{combined['free per width'] * units:.2f}"]
        for limit in USE_LIMITS:
            row.append(f"{combined['peak wires'] / (limit * combined['free per width']) / units:.1f}")
        for limit in USE_LIMITS:
            worst = max(use[layer]["peak wires"] / (limit * use[layer]["free per width"]) for layer in region.along)
            row.append(f"{worst / units:.1f}")
        rows.append(row)
    print_table(["region", "width now", "peak wires", "free tracks/um"]
                + [f"{percent(limit)} both" for limit in USE_LIMITS]
                + [f"{percent(limit)} worst layer" for limit in USE_LIMITS], rows)
    print("The 'both' columns let the router share the peak between the two layers along the region.")
    print("The 'worst layer' columns hold each layer to the limit on its own.")
    print()


def print_spots(design, spots):
    if not spots:
        print("The report holds no overflowing gcell edges.")
        print()
        return
    print(f"Overflow hot spots (gcells within {CLUSTER_REACH} gcells of each other, tracks over capacity)")
    rows = []
    for number, spot in enumerate(spots, 1):
        regions = Counter()
        directions = Counter()
        for edge in spot:
            x0, y0, x1, y1 = edge["box"]
            regions[locate(design.regions, (x0 + x1) / 2 * design.units, (y0 + y1) / 2 * design.units)] += edge["excess"]
            directions[edge["direction"]] += edge["excess"]
        rows.append([number, " and ".join(regions),
                     f"{min(edge['box'][0] for edge in spot):.1f} to {max(edge['box'][2] for edge in spot):.1f}",
                     f"{min(edge['box'][1] for edge in spot):.1f} to {max(edge['box'][3] for edge in spot):.1f}",
                     len(spot), sum(directions.values()), directions["Horizontal"], directions["Vertical"],
                     f"{min(edge['capacity'] for edge in spot)} to {max(edge['capacity'] for edge in spot)}"])
    print_table(["spot", "region", "x um", "y um", "edges", "tracks", "horizontal", "vertical", "capacity"], rows)

    print("Units of the nets that the report names in each spot, and of the nets routed through its gcells")
    print()
    for number, (spot, routed) in enumerate(zip(spots, design.spot_nets), 1):
        named = set()
        unknown = 0
        for edge in spot:
            for net in edge["nets"]:
                if net in design.net_ids:
                    named.add(design.net_ids[net])
                else:
                    unknown += 1
        print(f"Spot {number}")
        for label, nets in (("in the report", named), ("routed through", routed)):
            print(f"  {len(nets)} nets {label}: {design.unit_summary(nets)}")
        if unknown:
            print(f"  {unknown} net names of the report are not in the DEF")
        examples = sorted(design.net_names[net_id].replace("\\", "") for net_id in named | routed
                          if "." in design.net_names[net_id]
                          or any(pin.startswith("PIN ") for pin in design.net_pins[net_id]))
        if examples:
            more = " ..." if len(examples) > EXAMPLE_NETS else ""
            print(f"  named nets: {' '.join(examples[:EXAMPLE_NETS])}{more}")
        print()


def main():
    if len(sys.argv) < 4:
        fail("usage: channel_demand.py DEF SRAM_LEF CONGESTION_REPORT [EARLIER_REPORT ...]")
    def_path, lef_path = sys.argv[1:3]
    report_paths = sys.argv[3:]
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the layers, the SRAM and the reports
    tech_path = find_tech_lef()
    say(f"reading {tech_path}")
    layers = read_tech_lef(tech_path)
    say(f"reading {lef_path}")
    macro_name, macro_size, pins = read_sram_lef(lef_path)
    edges_of_pin = pin_edges(pins, macro_size)
    reports = []
    for path in report_paths:
        say(f"reading {path}")
        reports.append((path, read_report(path)))
        say(f"{len(reports[-1][1])} overflowing gcell edges")

    # Read the layout
    say(f"reading {def_path}")
    design = Design(layers, macro_name, macro_size, reports[0][1])
    design.read(def_path)
    say(f"{len(design.net_names)} nets, {design.special_statements} PDN wiring statements")
    if design.odd_segments:
        fail(f"{design.odd_segments} diagonal wire segments")
    if not any(design.total_wire.values()):
        fail("no routed wire on met1 to met4, so the DEF is not routed")
    if not any(design.special.values()):
        fail("no PDN shapes on met1 to met4 in SPECIALNETS")
    if design.special_vias_unknown:
        say(f"PDN vias without a definition, not counted: {dict(design.special_vias_unknown)}")
    say("measuring the cuts")
    design.measure_cuts()
    uses = {region.name: region_use(region) for region in design.regions}

    # Print the results
    print()
    print_geometry(design)
    print_layers(design, tech_path)
    print_wire(design)
    design.unit_index()
    print_crossings(design, uses)
    print_peak_units(design, uses)
    print_overflow(design, reports)
    print_pins(design, edges_of_pin)
    print_widths(design, uses)
    print_spots(design, design.hot_spots)
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        fail(f"unreadable input ({type(error).__name__}: {error})")
