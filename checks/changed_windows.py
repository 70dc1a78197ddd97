#!/usr/bin/env python3
# Changed windows not drawn by DRC

import argparse
import bisect
import concurrent.futures
import fcntl
import hashlib
import json
import math
import os
import re
import sys
from fractions import Fraction
from pathlib import Path

WINDOW_UM = 10
WINDOWS_AT_LEAST = 36
# The deck cuts every shape that touches a window widened by this margin, and writes each shape whole.
CUT_MARGIN_UM = 0.6
# A via cut or small shape reaches at most this far past the widened window.
SMALL_SHAPE_UM = 0.5
# ASAP7 stream layers of V1 to V9, of M2 to M9 and of the die boundary
VIA_LAYERS = {21} | {10 * level + 5 for level in range(2, 10)}
METAL_LAYERS = {20} | {10 * level for level in range(3, 10)}
BOUNDARY_LAYER = 235
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
RUN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def net_key(name):
    return name.strip().replace("\\", "")


# Grid of the drc check: ceil(size / 10 um) windows, spread evenly over the die
class Grid:
    def __init__(self, left, bottom, right, top, units):
        self.left, self.bottom, self.right, self.top, self.units = left, bottom, right, top, units
        self.columns = math.ceil(Fraction(right - left, units) / WINDOW_UM)
        self.rows = math.ceil(Fraction(top - bottom, units) / WINDOW_UM)
        self.xs = [left + Fraction((right - left) * column, self.columns) for column in range(self.columns + 1)]
        self.ys = [bottom + Fraction((top - bottom) * row, self.rows) for row in range(self.rows + 1)]

    def x(self, column):
        return self.xs[column]

    def y(self, row):
        return self.ys[row]

    @staticmethod
    def spans(low, high, lines):
        first = max(0, bisect.bisect_left(lines, low) - 1)
        last = min(len(lines) - 1, bisect.bisect_right(lines, high))
        return range(first, last)

    # Windows that a box in DEF units touches, edges included
    def windows(self, x1, y1, x2, y2):
        columns = self.spans(x1, x2, self.xs)
        rows = self.spans(y1, y2, self.ys)
        return {(column, row) for column in columns for row in rows}

    def um(self, value):
        return float(value) / self.units


# Routing layer widths and via extents of the technology LEF, in microns
def read_lef(path):
    widths, vias, layer, via, routing = {}, {}, None, None, False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the LEF {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if re.match(r"^LAYER\s+\S+\s*$", line):
            layer, routing = words[1], False
        elif re.match(r"^VIA\s+\S+", line):
            via = words[1]
        elif words[0] == "END" and words[1:2] and words[1] in (layer, via):
            layer = None if words[1] == layer else layer
            via = None if words[1] == via else via
        elif via and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            vias[via] = extend(vias.get(via), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and layer not in widths and re.match(r"^\s*WIDTH\s+[\d.]+\s*;", line):
            widths[layer] = float(words[1])
    if not widths:
        fail(f"the LEF {path} gives no routing layer widths")
    return widths, vias


def extend(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


# Extent of a via of the DEF's VIAS section, from its rectangles or its via rule
def def_via_extent(text):
    box = None
    for x1, y1, x2, y2 in re.findall(r"\+ RECT \S+(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        box = extend(box, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for points in re.findall(r"\+ POLYGON \S+((?: \( -?\d+ -?\d+ \))+)", text):
        values = [int(value) for value in re.findall(r"-?\d+", points)]
        box = extend(box, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    if "+ VIARULE" in text:
        def numbers(keyword, count, default):
            match = re.search(rf"\+ {keyword}((?: -?\d+){{{count}}})", text)
            return [int(value) for value in match.group(1).split()] if match else default
        width, height = numbers("CUTSIZE", 2, None) or (None, None)
        if width is None:
            return None
        space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
        offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
        half_x = Fraction(columns * width + (columns - 1) * space_x, 2) + max(bottom_x, top_x) + max(map(abs, offsets[0::2]))
        half_y = Fraction(rows * height + (rows - 1) * space_y, 2) + max(bottom_y, top_y) + max(map(abs, offsets[1::2]))
        box = extend(box, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))
    return box


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def section_of(text, name):
    start = re.search(rf"\n{name} \d+ ;", text)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    return text[start.end():end] if end >= 0 else None


# Die, units, rules and the wiring of the changed nets
def read_def(path, wanted):
    try:
        text = Path(path).read_bytes().decode("ascii", errors="replace")
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+)", text, re.M)
    die = re.search(r"^\s*DIEAREA([^;]*);", text, re.M)
    nets = section_of(text, "NETS")
    if not (units and design and die):
        fail(f"{path} has no UNITS, DESIGN or DIEAREA line")
    if not nets:
        fail(f"{path} has no NETS section")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]

    # Read the widths of the non-default rules
    rules = {}
    if section := section_of(text, "NONDEFAULTRULES"):
        for rule in re.split(r"^\s*- ", section, flags=re.M)[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}

    # Read the extent of each via that the DEF defines
    vias = {}
    if section := section_of(text, "VIAS"):
        for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
            vias[entry.split()[0]] = def_via_extent(entry)

    # Find each net statement, and keep those of the changed nets
    found, keys = {}, {}
    for match in re.finditer(r"\n[ \t]*- (\S+)", nets):
        name = match.group(1)
        key = net_key(name)
        if key in keys:
            fail(f"{path} holds the net {name} twice, or two nets that differ only by escapes")
        keys[key] = name
        if key in wanted:
            close = nets.find(";", match.end())
            if close < 0:
                fail(f"the net {name} in {path} has no closing ';'")
            found[key] = (name, tokens_of(nets[match.start() + 1:close + 1]))
    return int(units.group(1)), design.group(1), (min(xs), min(ys), max(xs), max(ys)), rules, vias, found, keys


def routing_shapes(name, tokens, widths, vias, rules, units):
    """Boxes of one net's metal in DEF units: each wire's centre line widened by half its width, and each via's extent."""
    for word in ("SUBNET", "VPIN"):
        if word in tokens:
            raise Unreadable(f"net {name} has a {word}, which this figure does not read")
    half = {layer: Fraction(round(width * units * 1000), 2000) for layer, width in widths.items()}
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        if rule not in rules:
            fail(f"net {name} takes the rule {rule}, which the DEF does not define")
        half.update({layer: Fraction(width, 2) for layer, width in rules[rule].items()})
    widest = max(half.values())
    boxes = []
    at, layer, routing, previous, after_via = 0, None, False, None, False

    def point():
        nonlocal at
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        at = close + 1
        if "*" in values[:2] and previous is None:
            raise Unreadable(f"net {name}: a point ( {' '.join(values)} ) repeats a value with no point before it")
        return values

    while at < len(tokens):
        word = tokens[at]
        if word == "+":
            keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            at += 2
            if routing:
                layer, previous, after_via = tokens[at], None, False
                at += 1
            continue
        if not routing:
            at += 1
            continue
        if word == "NEW":
            layer, previous, after_via = tokens[at + 1], None, False
            at += 2
        elif word == "TAPER":
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "(":
            values = point()
            if len(values) not in (2, 3):
                raise Unreadable(f"net {name}: a point ( {' '.join(values)} ) has neither two nor three values")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if layer not in half:
                raise Unreadable(f"net {name}: the LEF gives no width for layer {layer}")
            reach = widest if after_via else half[layer]
            if len(values) == 3:
                reach = max(reach, int(values[2]))
            if previous is not None:
                (x1, x2), (y1, y2) = sorted((previous[0], x)), sorted((previous[1], y))
                boxes.append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
            previous = (x, y)
        elif word == "RECT":
            at += 1
            values = [int(value) for value in point()]
            if previous is None or len(values) != 4:
                raise Unreadable(f"net {name}: a RECT without a point before it")
            boxes.append((previous[0] + values[0], previous[1] + values[1], previous[0] + values[2], previous[1] + values[3]))
        elif word == "VIRTUAL":
            at += 1
            values = point()
            previous = (previous[0] if values[0] == "*" else int(values[0]), previous[1] if values[1] == "*" else int(values[1]))
        elif word == ";":
            at += 1
        else:
            if previous is None:
                raise Unreadable(f"net {name}: '{word}' stands where a point or a via should")
            if vias.get(word) is None:
                raise Unreadable(f"net {name}: neither the DEF nor the LEF gives the shape of via {word}")
            x1, y1, x2, y2 = vias[word]
            at += 1
            if at < len(tokens) and tokens[at] in ORIENTATIONS:
                reach = max(map(abs, vias[word]))
                x1, y1, x2, y2 = -reach, -reach, reach, reach
                at += 1
            boxes.append((previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
            after_via = True
    return boxes


# Window of the grid that one cut was taken from, placed by its via cuts, or by its small wires where those are too few.
# Cell layers and M1 are left out, because the cut adds the tap cell nearest to the window, which may lie outside it.
def place_cut(path, grid, design):
    import klayout.db as db
    for layers in (VIA_LAYERS, METAL_LAYERS):
        layout = db.Layout()
        options = db.LoadLayoutOptions()
        options.layer_map = db.LayerMap()
        for index, number in enumerate(sorted(layers | {BOUNDARY_LAYER})):
            options.layer_map.map(db.LayerInfo(number, 0), index)
        options.create_other_layers = False
        try:
            layout.read(str(path), options)
        except RuntimeError as error:
            raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != design:
            raise Unreadable(f"{path}: its top cell is not {design}")
        top = tops[0]

        # Check the outline against the DEF's die, since the grid is spread over the streamed outline
        outline = top.dbbox()
        die = [grid.um(value) for value in (grid.left, grid.bottom, grid.right, grid.top)]
        if max(abs(a - b) for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), die)) > 0.001:
            raise Unreadable(f"{path}: the cut's outline {outline} is not the DEF's die {tuple(die)}")

        # Take the extent of the small shapes
        limit = int(SMALL_SHAPE_UM / layout.dbu) + 1
        extent = db.Box()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == BOUNDARY_LAYER:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = False
            big = region.with_bbox_width(limit, None, False) + region.with_bbox_height(limit, None, False)
            if big.is_empty():
                extent += top.bbox_per_layer(index)
            else:
                extent += region.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False).bbox()
        if extent.empty():
            continue

        # Keep the windows whose widened box holds that extent
        extent = extent.to_dtype(layout.dbu)
        slack = CUT_MARGIN_UM + SMALL_SHAPE_UM + 1e-6
        xs, ys = [grid.um(x) for x in grid.xs], [grid.um(y) for y in grid.ys]
        columns = [i for i in range(grid.columns) if xs[i] <= extent.left + slack and xs[i + 1] >= extent.right - slack]
        rows = [j for j in range(grid.rows) if ys[j] <= extent.bottom + slack and ys[j + 1] >= extent.top - slack]
        if len(columns) == 1 and len(rows) == 1:
            return columns[0], rows[0]
        if not columns or not rows:
            raise Unreadable(f"{path}: its small shapes span {extent}, wider than one window of the grid")
    raise Unreadable(f"{path}: too few small shapes to place it on the grid")


def run_seed(folder):
    if match := re.search(r"seed_?(\d+)$", folder.name):
        return match.group(1)
    log = folder.with_name(folder.name + ".log")
    if log.is_file():
        if match := re.search(r"--seed[ =](\d+)", log.read_text(errors="replace")[:4000]):
            return match.group(1)
    return None


def held_by_a_run(folder):
    mark = folder / ".signoff"
    if not mark.is_file():
        return False
    with open(mark) as handle:
        try:
            fcntl.flock(handle, fcntl.LOCK_SH | fcntl.LOCK_NB)
        except BlockingIOError:
            return True
        fcntl.flock(handle, fcntl.LOCK_UN)
    return False


def window_files(folder):
    files = {}
    for path in (folder / "drc").glob("window*.gds"):
        if match := re.fullmatch(r"window(\d+)\.gds", path.name):
            files[int(match.group(1))] = path
    return [files[index] for index in sorted(files)]


def place_cut_safely(arguments):
    try:
        return place_cut(*arguments), None
    except Unreadable as error:
        return None, str(error)


def cut_windows(files, grid, design, mapper):
    places = {}
    for path, (place, error) in zip(files, mapper(place_cut_safely, [(path, grid, design) for path in files])):
        if error:
            raise Unreadable(error)
        if place in places:
            raise Unreadable(f"{path} and {places[place].name} were cut from the same window {place}")
        places[place] = path
    return set(places)


# State, seed and windows of one run folder
def read_run(folder, grid, design, def_digest, expected, mapper):
    run = {"folder": folder, "seed": run_seed(folder), "state": None, "windows": set(), "counts": False}
    if not folder.is_dir():
        raise Unreadable(f"{folder} is no folder")
    report_path = folder / "report.json"
    if held_by_a_run(folder):
        run["state"] = "running"
        return run
    if not report_path.is_file():
        raise Unreadable(f"{folder} has no report.json, and no run holds it")
    try:
        report = json.loads(report_path.read_text())
        drc = report["checks"].get("drc")
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        raise Unreadable(f"{report_path} cannot be read: {error}")
    if not isinstance(drc, dict) or "status" not in drc:
        raise Unreadable(f"{report_path} holds no drc check")
    run["state"] = drc["status"]
    if drc["status"] != "pass":
        return run
    if def_digest not in inputs.values():
        run["state"] = "another layout"
        return run
    files = window_files(folder)
    notes = [match for note in drc.get("notes", []) if (match := RUN_NOTE.search(note))]
    drawn, total = (int(notes[0].group(1)), int(notes[0].group(2))) if notes else (len(files), grid.columns * grid.rows)
    if total != grid.columns * grid.rows or drawn != expected and drawn != total:
        raise Unreadable(f"{report_path} says the deck ran on {drawn} of {total} windows, but the grid has "
                         f"{grid.columns * grid.rows} and a draw takes {expected}")
    if len(files) != drawn or [int(re.sub(r"\D", "", path.name)) for path in files] != list(range(drawn)):
        raise Unreadable(f"{folder}/drc holds {len(files)} window cuts, not window0 to window{drawn - 1}")
    run["windows"] = cut_windows(files, grid, design, mapper)
    run["counts"] = True
    return run


def label(run):
    return f"seed {run['seed']}" if run["seed"] is not None else run["folder"].name


def changed_windows(args):
    """(grid, design, DEF digest, {window: nets}) of the changed nets."""
    try:
        names = [line.strip() for line in Path(args.nets).read_text().splitlines()]
    except OSError as error:
        fail(f"cannot read the net list {args.nets}: {error.strerror}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        fail(f"{args.nets} names no net")
    wanted = {net_key(name) for name in names}

    # Find the wiring of those nets
    print(f"reading {args.def_file}")
    widths, lef_vias = read_lef(args.lef)
    units, design, die, rules, def_vias, found, keys = read_def(args.def_file, wanted)
    vias = {name: tuple(Fraction(round(value * units * 1000), 1000) for value in box) for name, box in lef_vias.items()}
    vias.update(def_vias)
    missing = sorted(name for name in names if net_key(name) not in keys)
    if missing:
        fail(f"{len(missing)} net(s) of {args.nets} are not nets of {args.def_file}: {', '.join(missing[:5])}")
    grid = Grid(*die, units)

    # Read the same nets of the start layout, whose wires and vias the change kept
    kept = {}
    if args.start:
        print(f"reading {args.start}")
        start_units, _, start_die, start_rules, start_vias, start_found, _ = read_def(args.start, wanted)
        if start_units != units or start_die != die:
            fail(f"{args.start} has another die or unit than {args.def_file}")
        start_via_shapes = dict(vias)
        start_via_shapes.update(start_vias)
        for key, (name, tokens) in start_found.items():
            try:
                kept[key] = set(routing_shapes(name, tokens, widths, start_via_shapes, start_rules, units))
            except Unreadable as error:
                fail(str(error))

    # Place every wire and via of the changed nets that the start layout lacks
    changed = {}
    shapes = 0
    for key in sorted(wanted):
        name, tokens = found[key]
        try:
            boxes = routing_shapes(name, tokens, widths, vias, rules, units)
        except Unreadable as error:
            fail(str(error))
        if not boxes:
            fail(f"net {name} has no routing in {args.def_file}")
        for box in boxes:
            if box in kept.get(key, ()):
                continue
            shapes += 1
            for window in grid.windows(*box):
                changed.setdefault(window, set()).add(name)
    if args.start:
        print(f"{shapes} wires and vias of the changed nets are not in {args.start}")
    print(f"{len(wanted)} changed nets touch {len(changed)} of the {grid.columns} x {grid.rows} windows "
          f"({grid.um(grid.x(1) - grid.x(0)):.3f} x {grid.um(grid.y(1) - grid.y(0)):.3f} um)")

    # Take the DEF's digest, which a run's report lists among its inputs
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        while chunk := handle.read(1 << 22):
            digest.update(chunk)
    return grid, design, digest.hexdigest(), changed


def print_figure(grid, changed, runs, errors):
    """Print the runs and the changed windows; return the windows not drawn."""
    print()
    print(f"{'drc':<15} {'cuts':>4}  {'counts':<6}  run")
    for run in runs:
        shown = str(run["folder"]) + (f" (seed {run['seed']})" if run["seed"] is not None else "")
        print(f"{run['state']:<15} {len(run['windows']) or '-':>4}  {'yes' if run['counts'] else 'no':<6}  {shown}")
    for error in errors:
        print(f"error: {error}")

    # List each changed window with the runs that drew it
    drawn_by = {window: [label(run) for run in runs if run["counts"] and window in run["windows"]] for window in changed}
    print()
    print(f"{'column':>6} {'row':>4}  {'x (um)':<17}  {'y (um)':<17}  drawn by")
    for column, row in sorted(changed, key=lambda window: (window[1], window[0])):
        x = f"{grid.um(grid.x(column)):.3f} - {grid.um(grid.x(column + 1)):.3f}"
        y = f"{grid.um(grid.y(row)):.3f} - {grid.um(grid.y(row + 1)):.3f}"
        print(f"{column:>6} {row:>4}  {x:<17}  {y:<17}  {', '.join(drawn_by[column, row]) or 'not drawn'}")
    undrawn = {window for window, seeds in drawn_by.items() if not seeds}
    print(f"changed windows not drawn {len(undrawn)} of {len(changed)}")
    return undrawn


def judge_running(folder, grid, design, expected, undrawn, mapper):
    """Exit status for an unfinished run: 0 if its cut helps, 3 if not, 2 while it cuts, 1 if unreadable."""
    files = window_files(folder)
    if not any((folder / "drc").glob("window*.log*")) or len(files) < expected:
        print(f"{folder}: still cutting ({len(files)} of {expected} windows so far)")
        return 2
    try:
        windows = cut_windows(files, grid, design, mapper)
    except Unreadable as error:
        print(f"error: {error}")
        return 1
    helps = sorted(undrawn & windows, key=lambda window: (window[1], window[0]))
    if not helps:
        print(f"{folder}: its cut holds no changed window that is not yet drawn")
        return 3
    print(f"{folder}: its cut holds {len(helps)} changed windows not yet drawn: "
          + ", ".join(f"({column}, {row})" for column, row in helps))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the 10 um windows that hold a changed wire or via and that no passing drc run has drawn.")
    parser.add_argument("def_file", metavar="DEF", help="routed DEF of the change")
    parser.add_argument("nets", metavar="NETS", help="file of changed net names, one a line")
    parser.add_argument("runs", metavar="RUN", nargs="*", help="output folders of signoff runs with the drc check")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                        help="technology LEF for the wire widths")
    parser.add_argument("--start", metavar="DEF", help="start layout: count only the changed nets' wires and vias that it lacks")
    parser.add_argument("--running", metavar="RUN",
                        help="say whether this unfinished run's cut holds a changed window not yet drawn "
                             "(exit 0 if it does, 3 if not, 2 while it is still cutting)")
    parser.add_argument("--fail-undrawn", action="store_true", help="exit 1 while a changed window is not drawn")
    parser.add_argument("-j", dest="jobs", type=int, default=1, help="window cuts read side by side")
    args = parser.parse_args()

    try:
        import klayout.db  # noqa: F401
    except ImportError:
        fail(f"{sys.executable} has no klayout module; run this with $PYTHON_EXE")
    grid, design, def_digest, changed = changed_windows(args)
    total = grid.columns * grid.rows
    expected = min(total, max(WINDOWS_AT_LEAST, math.ceil(total / 5)))

    with concurrent.futures.ProcessPoolExecutor(max(1, args.jobs)) as pool:
        mapper = pool.map if args.jobs > 1 else map

        # Read each run folder
        runs, errors = [], []
        for folder in map(Path, args.runs):
            print(f"reading {folder}")
            try:
                runs.append(read_run(folder, grid, design, def_digest, expected, mapper))
            except Unreadable as error:
                errors.append(str(error))
        undrawn = print_figure(grid, changed, runs, errors)
        if errors:
            return 1

        # Judge one unfinished run's cut
        if args.running:
            return judge_running(Path(args.running), grid, design, expected, undrawn, mapper)
    return 1 if args.fail_undrawn and undrawn else 0


if __name__ == "__main__":
    sys.exit(main())
