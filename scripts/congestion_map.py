#!/usr/bin/env python3
"""Maps the global route's guide usage per gcell of the top, per layer and as a PNG of two panels."""

import argparse
import bisect
import collections
import math
import re
import sys
from array import array
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from repair_census import CensusError, def_statements, parse_component  # noqa: E402
from repair_picture import GLYPHS, OUTLINE, Canvas  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
THRESHOLDS = (0.8, 0.9, 1.0)

# COLOURS
RAMP = ((0.0, (255, 255, 255)), (0.5, (255, 230, 0)), (0.8, (255, 140, 0)), (1.0, (215, 0, 0)))
OVER = (230, 0, 230)
BLOCKED = (175, 175, 175)
OUTSIDE = (255, 255, 255)
MARK = (0, 90, 255)
PANEL_CAPTION = {"HORIZONTAL": "horizontal", "VERTICAL": "vertical"}

# Glyphs the repeater picture does not need. They are added to its font for
# this process only, so its own pictures stay as they were.
EXTRA_GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "10001", "01010", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "j": ["00010", "00000", "00110", "00010", "00010", "10010", "01100"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "/": ["00000", "00001", "00010", "00100", "01000", "10000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "[": ["01110", "01000", "01000", "01000", "01000", "01000", "01110"],
    "]": ["01110", "00010", "00010", "00010", "00010", "00010", "01110"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "<": ["00010", "00100", "01000", "10000", "01000", "00100", "00010"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "#": ["01010", "01010", "11111", "01010", "11111", "01010", "01010"],
    "'": ["01100", "00100", "01000", "00000", "00000", "00000", "00000"],
    "!": ["00100", "00100", "00100", "00100", "00100", "00000", "00100"],
    "?": ["01110", "10001", "00001", "00010", "00100", "00000", "00100"],
    "*": ["00000", "00100", "10101", "01110", "10101", "00100", "00000"],
}
for character, rows in EXTRA_GLYPHS.items():
    GLYPHS.setdefault(character, rows)


class MapError(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except FileNotFoundError:
        raise MapError(f"{path}: no such file") from None
    except IsADirectoryError:
        raise MapError(f"{path}: is a folder") from None
    except UnicodeDecodeError:
        raise MapError(f"{path}: not a text file") from None


# LEF
def skip_block(lines, name):
    for _, line in lines:
        if line.split()[:2] == ["END", name]:
            return
    raise MapError(f"LEF: no END {name}")


def read_lefs(paths):
    """Returns the routing layers and the macros (size, class and obstructions per layer) in um."""
    layers = {}
    macros = {}
    for path in paths:
        lines = lines_of(path)
        for _, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"type": None, "direction": None, "pitch": None, "offset": None}
                for _, inner in lines:
                    inner_words = inner.split()
                    if inner_words[:2] == ["END", words[1]]:
                        break
                    if len(inner_words) < 2:
                        continue
                    if inner_words[0] == "TYPE":
                        layer["type"] = inner_words[1]
                    elif inner_words[0] == "DIRECTION":
                        layer["direction"] = inner_words[1]
                    elif inner_words[0] == "PITCH":
                        layer["pitch"] = float(inner_words[1])
                    elif inner_words[0] == "OFFSET":
                        layer["offset"] = float(inner_words[1])
                else:
                    raise MapError(f"{path}: LAYER {words[1]} has no END")
                if layer["type"] == "ROUTING":
                    if layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
                        raise MapError(f"{path}: routing layer {words[1]} has no direction")
                    layers[words[1]] = layer
            elif words[0] == "MACRO":
                macros[words[1]] = read_macro(path, lines, words[1])
            elif words[0] in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                skip_block(lines, words[1])
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                skip_block(lines, words[0])
    return layers, macros


def read_macro(path, lines, name):
    macro = {"class": None, "size": None, "obstructions": collections.defaultdict(list)}
    pin = None
    obstruction = False
    layer = None
    for number, line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if pin is not None:
            if words[:2] == ["END", pin]:
                pin = None
        elif obstruction:
            if words == ["END"]:
                obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    points = [float(value) for value in values if value not in ("(", ")")]
                except ValueError:
                    raise MapError(f"{path}:{number}: cannot read obstruction of {name}") from None
                if layer is None or len(points) < 4 or len(points) % 2:
                    raise MapError(f"{path}:{number}: cannot read obstruction of {name}")
                xs, ys = points[0::2], points[1::2]
                macro["obstructions"][layer].append((min(xs), min(ys), max(xs), max(ys)))
        elif words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            obstruction = True
        elif words[:2] == ["END", name]:
            if macro["size"] is None:
                raise MapError(f"{path}: macro {name} has no SIZE")
            return macro
    raise MapError(f"{path}: macro {name} has no END")


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = collections.defaultdict(set)  # (layer, "X" or "Y") -> coordinates
        self.gcell_lines = {"X": set(), "Y": set()}
        self.components = []


def read_def(path):
    layout = Layout()
    try:
        with open(path) as handle:
            read_def_header(path, handle, layout)
    except FileNotFoundError:
        raise MapError(f"{path}: no such file") from None
    except UnicodeDecodeError:
        raise MapError(f"{path}: not a text file") from None
    if layout.units is None or layout.die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not layout.components:
        raise MapError(f"{path}: no COMPONENTS")
    return layout


def read_def_header(path, handle, layout):
    """Reads the DEF up to the end of its components, which come after the grids."""
    for line in handle:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                xs, ys = values[0::2], values[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                read_tracks(layout, words)
            elif words[0] == "GCELLGRID":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                layout.gcell_lines[words[1]].update(start + index * step for index in range(count))
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(handle, "COMPONENTS"):
                    layout.components.append(parse_component(tokens))
                return
        except (IndexError, ValueError, KeyError):
            raise MapError(f"{path}: cannot read '{line.strip()}'") from None


def read_tracks(layout, words):
    axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
    if axis not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
        raise ValueError
    layers = words[words.index("LAYER") + 1:-1] if "LAYER" in words else []
    for layer in layers:
        layout.tracks[(layer, axis)].update(start + index * step for index in range(count))


# ORIENTATION
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def placed_box(rect, size, place, orientation, units):
    """Returns a macro rectangle in um as a DEF rectangle of the placed instance."""
    transform = TRANSFORMS[orientation]
    corners = [transform(x, y) for x in (0, size[0]) for y in (0, size[1])]
    low_x, low_y = min(x for x, _ in corners), min(y for _, y in corners)
    points = [transform(x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [place[0] + round((x - low_x) * units) for x, _ in points]
    ys = [place[1] + round((y - low_y) * units) for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# GCELL GRID
def grid_from_def(layout):
    die = layout.die
    axes = []
    for axis, low, high in (("X", die[0], die[2]), ("Y", die[1], die[3])):
        lines = sorted(value for value in layout.gcell_lines[axis] if low <= value <= high)
        if len(lines) < 2:
            return None
        # The last gcell stretches to the die edge, as the router's guides show.
        if lines[0] > low:
            lines.insert(0, low)
        if lines[-1] < high:
            lines.append(high)
        axes.append(lines)
    return axes


def grid_from_guides(sizes, die):
    axes = []
    for index, (low, high) in enumerate(((die[0], die[2]), (die[1], die[3]))):
        if not sizes[index]:
            raise MapError("guides give no gcell size")
        pitch = sizes[index].most_common(1)[0][0]
        count = max(1, (high - low) // pitch)
        lines = [low + step * pitch for step in range(count)] + [high]
        axes.append(lines)
    return axes


# GUIDES
def read_guides(path, routing_layers, die):
    """Returns the guide rectangles per net as (layer, x1, y1, x2, y2) tuples, and the rectangle sizes."""
    nets = []
    sizes = (collections.Counter(), collections.Counter())
    net = None
    rects = None
    for number, line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if rects is None and net is None:
            if len(words) != 1 or words[0] in ("(", ")"):
                raise MapError(f"{path}:{number}: expected a net name, got '{line.strip()}'")
            net = words[0]
        elif rects is None:
            if words != ["("]:
                raise MapError(f"{path}:{number}: expected '(' after net {net}, got '{line.strip()}'")
            rects = []
        elif words == [")"]:
            nets.append((net, rects))
            net = rects = None
        else:
            if len(words) != 5:
                raise MapError(f"{path}:{number}: cannot read guide line '{line.strip()}'")
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read guide line '{line.strip()}'") from None
            layer = words[4]
            if layer not in routing_layers:
                raise MapError(f"{path}:{number}: unknown layer {layer}")
            if x2 <= x1 or y2 <= y1:
                raise MapError(f"{path}:{number}: empty guide rectangle '{line.strip()}'")
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                raise MapError(f"{path}:{number}: guide outside the die '{line.strip()}'")
            rects.append((layer, x1, y1, x2, y2))
            sizes[0][x2 - x1] += 1
            sizes[1][y2 - y1] += 1
    if net is not None:
        raise MapError(f"{path}: ends inside the guides of net {net}")
    if not any(rects for _, rects in nets):
        raise MapError(f"{path}: no guides")
    return nets, sizes


def span(lines, low, high):
    """Returns the gcell indices that a range covers, and whether both its ends lie on gcell lines."""
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = min(bisect.bisect_left(lines, high), len(lines) - 1)
    aligned = lines[first] == low and lines[last] == high
    return range(first, last), aligned


def count_demand(nets, layers, grid, routing_layers):
    """Counts the nets that run through each gcell of a layer. A guide counts only where it spans two gcells or more
    along the layer's direction, as a wire that crosses a gcell edge does; the one-gcell guides of pin access and
    vias are left out, as the router's edge capacities leave them out."""
    columns, rows = len(grid[0]) - 1, len(grid[1]) - 1
    demand = {layer: array("i", bytes(4 * columns * rows)) for layer in layers}
    off_grid = 0
    skipped = collections.Counter()
    for _, rects in nets:
        covered = set()
        for layer, x1, y1, x2, y2 in rects:
            if layer not in demand:
                skipped[layer] += 1
                continue
            column_range, column_aligned = span(grid[0], x1, x2)
            row_range, row_aligned = span(grid[1], y1, y2)
            if not (column_aligned and row_aligned):
                off_grid += 1
            horizontal = routing_layers[layer]["direction"] == "HORIZONTAL"
            if len(column_range if horizontal else row_range) < 2:
                continue
            for row in row_range:
                base = row * columns
                covered.update((layer, base + column) for column in column_range)
        for layer, cell in covered:
            demand[layer][cell] += 1
    return demand, off_grid, skipped


# CAPACITY
def layer_tracks(layout, layer, properties, grid):
    """Returns the track coordinates across the layer's preferred direction, and where they came from."""
    axis = "Y" if properties["direction"] == "HORIZONTAL" else "X"
    tracks = layout.tracks.get((layer, axis))
    if tracks:
        return sorted(tracks), "DEF"
    if not properties["pitch"]:
        raise MapError(f"layer {layer}: no TRACKS in the DEF and no PITCH in the LEF")
    pitch = round(properties["pitch"] * layout.units)
    offset = round((properties["offset"] if properties["offset"] is not None else properties["pitch"] / 2)
                   * layout.units)
    lines = grid[1] if axis == "Y" else grid[0]
    return list(range(lines[0] + offset, lines[-1], pitch)), "LEF"


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return tuple((low, high) for low, high in merged)


def count_capacity(tracks, horizontal, obstructions, grid):
    """Counts the tracks of every gcell. A track counts in a gcell where obstructions leave more than
    half of its run through the gcell free."""
    columns, rows = len(grid[0]) - 1, len(grid[1]) - 1
    across, along = (grid[1], grid[0]) if horizontal else (grid[0], grid[1])
    capacity = array("i", bytes(4 * columns * rows))
    for band in range(len(across) - 1):
        inside = tracks[bisect.bisect_left(tracks, across[band]):bisect.bisect_left(tracks, across[band + 1])]
        blocked = collections.Counter()
        for track in inside:
            cover = merge((rect[0], rect[2]) if horizontal else (rect[1], rect[3]) for rect in obstructions
                          if (rect[1] <= track <= rect[3] if horizontal else rect[0] <= track <= rect[2]))
            if cover:
                blocked[cover] += 1
        counts = [len(inside)] * (len(along) - 1)
        for cover, number in blocked.items():
            cells = {cell for low, high in cover for cell in span(along, low, high)[0]}
            for cell in cells:
                taken = sum(max(0, min(high, along[cell + 1]) - max(low, along[cell])) for low, high in cover)
                if 2 * taken >= along[cell + 1] - along[cell]:
                    counts[cell] -= number
        for cell, count in enumerate(counts):
            if horizontal:
                capacity[band * columns + cell] = count
            else:
                capacity[cell * columns + band] = count
    return capacity


# CONGESTION REPORT
VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion")
SOURCES = re.compile(r"srcs:(\s+\w+:\S+)*")
COMMENT = re.compile(r"comment: capacity:\d+ usage:\d+ congestion:\d+")
NUMBER = r"(-?\d+(?:\.\d*)?)"
BOX = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)")


def read_report(path, layout, grid):
    """Returns the overflow gcells that the router reported, as (direction, cell index) pairs."""
    columns = len(grid[0]) - 1
    marks = set()
    kind = None
    count = 0
    for number, line in lines_of(path):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            if kind is not None:
                raise MapError(f"{path}:{number}: violation without a bbox")
            match = VIOLATION.fullmatch(text)
            if match is None:
                raise MapError(f"{path}:{number}: unknown violation '{text}'")
            kind = match.group(1).upper()
        elif SOURCES.fullmatch(text) or COMMENT.fullmatch(text):
            if kind is None:
                raise MapError(f"{path}:{number}: '{text.split()[0]}' outside a violation")
        elif BOX.fullmatch(text):
            if kind is None:
                raise MapError(f"{path}:{number}: bbox outside a violation")
            x1, y1, x2, y2 = (round(float(value) * layout.units) for value in BOX.fullmatch(text).groups()[:4])
            die = layout.die
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3] or x2 <= x1 or y2 <= y1:
                raise MapError(f"{path}:{number}: bbox empty or outside the die")
            column_range, _ = span(grid[0], x1, x2)
            row_range, _ = span(grid[1], y1, y2)
            marks.update((kind, row * columns + column) for row in row_range for column in column_range)
            kind = None
            count += 1
        else:
            raise MapError(f"{path}:{number}: cannot read '{text}'")
    if kind is not None:
        raise MapError(f"{path}: last violation has no bbox")
    return marks, count


# PICTURE
def ramp(usage):
    if usage > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def panel_values(direction_layers, demand, capacity, cells):
    """Returns each gcell's worst usage over the layers, -1 where none of them has a track."""
    values = array("d", [-1.0]) * cells
    for layer in direction_layers:
        layer_demand, layer_capacity = demand[layer], capacity[layer]
        for cell in range(cells):
            if layer_capacity[cell]:
                usage = layer_demand[cell] / layer_capacity[cell]
            elif layer_demand[cell]:
                usage = math.inf
            else:
                continue
            if usage > values[cell]:
                values[cell] = usage
    return values


def draw(options, layout, grid, grid_note, partitions, directions, values, marks, report_count):
    die = layout.die
    margin, header, caption, gap, legend_width = 12, 34, 24, 24, 300
    plot_height = options.height - header - caption - margin
    scale = plot_height / (die[3] - die[1])
    plot_width = max(1, round((die[2] - die[0]) * scale))
    captions = {direction: f"{PANEL_CAPTION[direction]} {' '.join(directions[direction])}" for direction in directions}
    gap = max(gap, 12 * max(len(text) for text in captions.values()) + 12 - plot_width)
    width = margin + 2 * plot_width + gap + legend_width
    # The legend sets the least height.
    canvas = Canvas(width, max(options.height, header + caption + 550))
    canvas.text(margin, 10, options.title, OUTLINE)
    columns = len(grid[0]) - 1

    pixel_x = [round((x - die[0]) * scale) for x in grid[0]]
    pixel_y = [plot_height - round((y - die[1]) * scale) for y in grid[1]]

    for panel, direction in enumerate(directions):
        left = margin + panel * (plot_width + gap)
        top = header + caption
        canvas.text(left, header + 2, captions[direction], OUTLINE)

        # worst gcell under each pixel
        pixels = [array("d", [-2.0]) * plot_width for _ in range(plot_height)]
        panel_value = values[direction]
        for row in range(len(grid[1]) - 1):
            y_low, y_high = pixel_y[row + 1], max(pixel_y[row + 1] + 1, pixel_y[row])
            base = row * columns
            for column in range(columns):
                value = panel_value[base + column]
                x_low, x_high = pixel_x[column], max(pixel_x[column] + 1, pixel_x[column + 1])
                for y in range(max(y_low, 0), min(y_high, plot_height)):
                    line = pixels[y]
                    for x in range(x_low, min(x_high, plot_width)):
                        if value > line[x]:
                            line[x] = value
        for y in range(plot_height):
            row_bytes = bytearray()
            for value in pixels[y]:
                colour = OUTSIDE if value == -2.0 else BLOCKED if value < 0 else ramp(value)
                row_bytes += bytes(colour)
            canvas.rows[top + y][3 * left:3 * (left + plot_width)] = row_bytes

        # outlines
        canvas.box(left, top, left + plot_width - 1, top + plot_height - 1, OUTLINE)
        for box in partitions.values():
            canvas.box(left + round((box[0] - die[0]) * scale), top + plot_height - round((box[3] - die[1]) * scale),
                       left + round((box[2] - die[0]) * scale) - 1,
                       top + plot_height - round((box[1] - die[1]) * scale) - 1, OUTLINE)

        # router overflow
        for kind, cell in marks:
            if kind != direction:
                continue
            row, column = divmod(cell, columns)
            x_low, x_high = left + pixel_x[column], left + max(pixel_x[column + 1] - 1, pixel_x[column])
            y_low, y_high = top + pixel_y[row + 1], top + max(pixel_y[row] - 1, pixel_y[row + 1])
            for ring in (3, 4, 5):
                canvas.box(x_low - ring, y_low - ring, x_high + ring, y_high + ring, MARK)

    # legend
    x = margin + 2 * plot_width + gap + 10
    y = header + caption
    canvas.text(x, y, "guide usage", OUTLINE)
    y += 24
    bar_height = 300
    for step in range(bar_height):
        usage = 1.0 - step / (bar_height - 1)
        colour = bytes(ramp(usage)) * 24
        canvas.rows[y + step][3 * x:3 * (x + 24)] = colour
    canvas.box(x, y, x + 23, y + bar_height - 1, OUTLINE)
    for mark in (1.0, 0.9, 0.8, 0.5, 0.0):
        tick = y + round((1.0 - mark) * (bar_height - 1))
        for dx in range(24, 30):
            canvas.pixel(x + dx, tick, OUTLINE)
        canvas.text(x + 34, tick - 7, f"{round(mark * 100)}%", OUTLINE)
    y += bar_height + 16
    entries = ((OVER, "over 100%", True), (BLOCKED, "no tracks", True),
               (MARK, f"router overflow ({report_count})" if options.report else "no router report", False),
               (OUTLINE, "top, partitions", False))
    for colour, label, filled in entries:
        canvas.box(x, y, x + 23, y + 14, colour, colour if filled else None)
        canvas.text(x + 34, y, label, OUTLINE)
        y += 26
    y += 10
    for note in grid_note:
        canvas.text(x, y, note, OUTLINE)
        y += 20
    return canvas


# TABLE
def table(layers, routing_layers, demand, capacity):
    lines = ["layer dir    demand  capacity  mean usage   >80%   >90%  >100%  no tracks, used"]
    for layer in layers:
        layer_demand, layer_capacity = demand[layer], capacity[layer]
        usages = [used / tracks for used, tracks in zip(layer_demand, layer_capacity) if tracks]
        blocked = sum(1 for used, tracks in zip(layer_demand, layer_capacity) if used and not tracks)
        above = [sum(1 for usage in usages if usage > threshold) for threshold in THRESHOLDS]
        mean = sum(usages) / len(usages) if usages else 0.0
        lines.append(f"{layer:<5} {routing_layers[layer]['direction'][0]:<3} {sum(layer_demand):>9} "
                     f"{sum(layer_capacity):>9} {100 * mean:>10.1f}% {above[0]:>6} {above[1]:>6} {above[2]:>6} "
                     f"{blocked:>16}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", help="route.guide of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology or partition LEF (repeat)")
    parser.add_argument("--report", action="append", default=[], help="congestion report of the router (repeat)")
    parser.add_argument("--layers", default=",".join(LAYERS), help="routing layers to map, comma separated")
    parser.add_argument("--title", default="", help="title line of the picture")
    parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
    parser.add_argument("--output", help="PNG file")
    options = parser.parse_args()

    try:
        missing = sorted(set(options.title) - set(GLYPHS))
        if missing:
            raise MapError(f"no glyph for {' '.join(repr(character) for character in missing)} in the title")
        routing_layers, macros = read_lefs(options.lef)
        if not routing_layers:
            raise MapError("no routing layer in the LEFs")
        layers = [layer for layer in options.layers.split(",") if layer]
        unknown = [layer for layer in layers if layer not in routing_layers]
        if unknown or not layers:
            raise MapError(f"unknown layer {' '.join(unknown) or '(none given)'}")
        layout = read_def(options.def_file)

        # partitions
        partitions = {}
        obstructions = collections.defaultdict(list)
        for name, master, place, orientation in layout.components:
            macro = macros.get(master)
            if macro is None or macro["class"] != "BLOCK":
                continue
            if orientation not in TRANSFORMS:
                raise MapError(f"component {name}: orientation {orientation}")
            partitions[name] = placed_box((0, 0) + macro["size"], macro["size"], place, orientation, layout.units)
            for layer, rects in macro["obstructions"].items():
                obstructions[layer].extend(placed_box(rect, macro["size"], place, orientation, layout.units)
                                           for rect in rects)
        if not partitions:
            raise MapError(f"{options.def_file}: no component of a BLOCK macro of the LEFs")

        # guides and grid
        nets, sizes = read_guides(options.guide, routing_layers, layout.die)
        grid = grid_from_def(layout)
        if grid is not None:
            source = "DEF GCELLGRID"
        else:
            grid = grid_from_guides(sizes, layout.die)
            source = "guide sizes"
        demand, off_grid, skipped = count_demand(nets, layers, grid, routing_layers)
        if off_grid:
            raise MapError(f"{off_grid} guides do not lie on the gcell grid from the {source}")
        if not any(sum(values) for values in demand.values()):
            raise MapError(f"{options.guide}: no guide on {' '.join(layers)}")

        # capacity
        capacity = {}
        track_sources = {}
        for layer in layers:
            tracks, track_sources[layer] = layer_tracks(layout, layer, routing_layers[layer], grid)
            horizontal = routing_layers[layer]["direction"] == "HORIZONTAL"
            capacity[layer] = count_capacity(tracks, horizontal, obstructions.get(layer, []), grid)

        # router overflow
        marks = set()
        report_count = 0
        for path in options.report:
            found, count = read_report(path, layout, grid)
            marks |= found
            report_count += count
    except (OSError, UnicodeDecodeError, MapError, CensusError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    columns, rows = len(grid[0]) - 1, len(grid[1]) - 1
    pitch_x = collections.Counter(b - a for a, b in zip(grid[0], grid[0][1:])).most_common(1)[0][0]
    pitch_y = collections.Counter(b - a for a, b in zip(grid[1], grid[1][1:])).most_common(1)[0][0]
    grid_note = ["gcell grid from", source, f"{columns} x {rows} gcells",
                 f"{pitch_x / layout.units:g} x {pitch_y / layout.units:g} um"]
    print(f"congestion_map: {len(nets)} nets, gcell grid from the {source}, {columns} x {rows} gcells of "
          f"{pitch_x} x {pitch_y} DEF units")
    print(f"congestion_map: partitions {' '.join(sorted(partitions))}, obstructions on "
          f"{' '.join(layer for layer in layers if obstructions.get(layer)) or 'no mapped layer'}")
    print(f"congestion_map: tracks from " + ", ".join(f"{layer} {track_sources[layer]}" for layer in layers))
    if skipped:
        print("congestion_map: guides on layers not mapped: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(skipped.items())))
    for line in table(layers, routing_layers, demand, capacity):
        print(line)
    if options.report:
        print(f"congestion_map: {report_count} overflow gcells in {len(options.report)} router reports")

    if options.output:
        directions = {}
        for layer in layers:
            directions.setdefault(routing_layers[layer]["direction"], []).append(layer)
        directions = {direction: directions[direction] for direction in ("HORIZONTAL", "VERTICAL")
                      if direction in directions}
        values = {direction: panel_values(direction_layers, demand, capacity, columns * rows)
                  for direction, direction_layers in directions.items()}
        canvas = draw(options, layout, grid, grid_note, partitions, directions, values, marks, report_count)
        Path(options.output).write_bytes(canvas.png())
        print(f"congestion_map: {options.output}, {canvas.width} x {canvas.height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
