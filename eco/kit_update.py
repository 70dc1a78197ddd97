#!/usr/bin/env python3
# Kit update copy

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
REQUIRED_THRESHOLDS = ("RVT", "LVT", "SLVT")
SUFFIX_THRESHOLD = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}
LIBERTY_NAME = re.compile(r"asap7sc7p5t_\w+?_(RVT|LVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?")
CELL_HEADER = re.compile(r'^(\s*)cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*$')
MARKER = "changes.txt"


class KitError(Exception):
    pass


def read_families(path):
    families = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, colon, patterns = line.partition(":")
        if not colon or not patterns.split():
            raise KitError(f"{path}:{number}: expected a family name, a colon and patterns")
        patterns = patterns.split()
        suffixes = {match[1] if (match := re.search(r"_ASAP7_75t_(\w+)$", pattern)) else None for pattern in patterns}
        if len(suffixes) > 1 or not suffixes <= {None, *SUFFIX_THRESHOLD}:
            raise KitError(f"{path}:{number}: a family is banned in one known threshold or in all of them")
        suffix = suffixes.pop()
        thresholds = {SUFFIX_THRESHOLD[suffix]} if suffix else None
        families.append({"name": name.strip(), "patterns": patterns, "thresholds": thresholds})
    if not families:
        raise KitError(f"{path} names no family")
    return families


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.name.endswith(".gz"):
        # Leave the name and time out of the header, so that a rerun gives the same bytes.
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
            stream.write(text.encode())
    else:
        path.write_text(text)


def mark_liberty(text, families):
    lines = text.splitlines(keepends=True)
    marked, cells, out = [], [], []
    for line in lines:
        out.append(line)
        header = CELL_HEADER.match(line)
        if not header:
            continue
        cell = header[2]
        cells.append(cell)
        if any(fnmatch.fnmatchcase(cell, pattern) for family in families for pattern in family["patterns"]):
            out.append(f"{header[1]}  dont_use : true;\n")
            marked.append(cell)
    return "".join(out), cells, marked


def update_liberty(platform, families, changed, log):
    library = platform / "lib" / "NLDM"
    files = sorted(path for path in library.iterdir() if LIBERTY_NAME.fullmatch(path.name))
    if not files:
        raise KitError(f"no cell Liberty in {library}")

    # Mark the banned cells in every threshold and corner
    found = {}
    thresholds = set()
    for path in files:
        threshold, corner = LIBERTY_NAME.fullmatch(path.name).group(1, 2)
        thresholds.add(threshold)
        text, cells, marked = mark_liberty(read_text(path), families)
        if not cells:
            raise KitError(f"{path} holds no cell")
        for family in families:
            for pattern in family["patterns"]:
                hits = found.setdefault((family["name"], pattern, threshold, corner), set())
                hits.update(cell for cell in marked if fnmatch.fnmatchcase(cell, pattern))
        if not marked:
            continue
        relative = path.relative_to(platform)
        changed[relative] = text
        names = " ".join(re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in marked)
        log(f"  {relative}: {len(marked)} of {len(cells)} cells marked dont_use ({names})")

    # Require each family in each threshold and corner it applies to
    missing = [threshold for threshold in REQUIRED_THRESHOLDS if threshold not in thresholds]
    if missing:
        raise KitError(f"the kit has no Liberty for {', '.join(missing)}")
    absent = []
    for family in families:
        for threshold in sorted(family["thresholds"] or thresholds):
            for corner in CORNERS:
                for pattern in family["patterns"]:
                    if not found.get((family["name"], pattern, threshold, corner)):
                        absent.append(f"{family['name']} ({pattern}) in {threshold} {corner}")
    if absent:
        raise KitError("no cell found for " + "; ".join(absent))

    # Summarize the banned masters by threshold
    log("  banned masters by threshold:")
    for threshold in sorted(thresholds):
        names = set()
        for (name, pattern, cell_threshold, corner), hits in found.items():
            if cell_threshold == threshold:
                names.update(hits)
        log(f"    {threshold}: {len(names)} ({' '.join(sorted(names))})")


def scale(value, factor):
    return float(value) * factor


def update_rc_settings(platform, changed, log):
    path = platform / "setRC.tcl"
    lines = path.read_text().splitlines(keepends=True)
    scaled = {}
    out = []
    for line in lines:
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+)(\S+)(.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if match and match[2] in CAPACITANCE_SCALE:
            if match[2] in scaled:
                raise KitError(f"{path} sets {match[2]} twice")
            factor = CAPACITANCE_SCALE[match[2]]
            value = scale(match[4], factor)
            scaled[match[2]] = (match[4], value)
            line = f"{match[1]}{match[2]}{match[3]}{value:.5E}{match[5]}"
        # Raise the average wire values by the larger factor, so that estimates before routing err on the
        # slow side. They stand for a mix of layers that the update raises by 6% to 10%.
        wire = re.match(r"(\s*set_wire_rc\s+(-signal|-clock)\s.*-capacitance\s+)(\S+)(.*)$", line, re.S)
        if wire:
            factor = max(CAPACITANCE_SCALE.values())
            value = scale(wire[3], factor)
            scaled[f"wire {wire[2]}"] = (wire[3], value)
            line = f"{wire[1]}{value:.5E}{wire[4]}"
        out.append(line)
    missing = [layer for layer in CAPACITANCE_SCALE if layer not in scaled]
    if missing:
        raise KitError(f"{path} sets no capacitance for {', '.join(missing)}")
    changed[path.relative_to(platform)] = "".join(out)
    log(f"  setRC.tcl:")
    for name, (before, after) in scaled.items():
        factor = CAPACITANCE_SCALE.get(name, max(CAPACITANCE_SCALE.values()))
        log(f"    {name:13s} x{factor:.2f}  {before} -> {after:.5E}")


def update_extraction_rules(platform, changed, log):
    path = platform / "rcx_patterns.rules"
    metal_layer = {str(number): f"M{number}" for number in range(1, 10)}
    rows = {layer: 0 for layer in CAPACITANCE_SCALE}
    out = []
    layer = None
    in_table = False
    for line in path.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            # Leave the resistance tables alone: their second column is a spacing, not a capacitance.
            name = metal_layer.get(words[1])
            layer = name if name in CAPACITANCE_SCALE and words[2] != "RESOVER" else None
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and layer and len(words) == 4:
            factor = CAPACITANCE_SCALE[layer]
            coupling, fringe = (scale(word, factor) for word in words[1:3])
            line = f"{words[0]} {coupling:.6g} {fringe:.6g} {words[3]}\n"
            rows[layer] += 1
        out.append(line)
    missing = [layer for layer, count in rows.items() if count == 0]
    if missing:
        raise KitError(f"{path} has no capacitance table for {', '.join(missing)}")
    changed[path.relative_to(platform)] = "".join(out)
    log("  rcx_patterns.rules: coupling and fringe capacitance rows scaled")
    for name, count in rows.items():
        log(f"    {name} x{CAPACITANCE_SCALE[name]:.2f}  {count} rows")


def mirror(source, target, relative, changed):
    """Write the changed files, and link every other entry of the installed kit."""
    target.mkdir(parents=True, exist_ok=True)
    for entry in sorted(source.iterdir()):
        path = relative / entry.name
        if path in changed:
            write_text(target / entry.name, changed[path])
        elif entry.is_dir() and any(Path(name).is_relative_to(path) for name in changed):
            mirror(entry, target / entry.name, path, changed)
        else:
            (target / entry.name).symlink_to(entry.resolve())


def main():
    root = Path(__file__).resolve().parent.parent
    default_platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                      "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Build the kit update's copy of the installed ASAP7 platform.")
    parser.add_argument("out", type=Path, help="folder of the copy, replaced whole")
    parser.add_argument("--platform", type=Path, default=Path(default_platform), help="installed platform")
    parser.add_argument("--banned", type=Path, default=root / "eco" / "banned_cells.txt", help="banned cell list")
    arguments = parser.parse_args()

    platform = arguments.platform.resolve()
    out = arguments.out
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    try:
        # Refuse a folder that this script did not write
        if out.exists() and any(out.iterdir()) and not (out / MARKER).exists():
            raise KitError(f"{out} holds files that are not a kit update copy; remove it first")
        if platform.is_relative_to(out.resolve()):
            raise KitError(f"{out} lies around the installed platform {platform}")

        log(f"Reading the banned cell list {arguments.banned}")
        families = read_families(arguments.banned)
        for family in families:
            where = ", ".join(sorted(family["thresholds"])) if family["thresholds"] else "every threshold"
            log(f"  {family['name']}: {' '.join(family['patterns'])} ({where})")

        changed = {}
        log(f"Marking banned cells in the Liberty of {platform}")
        update_liberty(platform, families, changed, log)

        log("Raising wire capacitance")
        update_rc_settings(platform, changed, log)
        update_extraction_rules(platform, changed, log)

        # Build beside the old copy, then swap it in
        fresh = out.with_name(out.name + ".new")
        shutil.rmtree(fresh, ignore_errors=True)
        mirror(platform, fresh, Path(), changed)
        (fresh / MARKER).write_text(f"Kit update copy of {platform}\n" + "\n".join(lines) + "\n")
        shutil.rmtree(out, ignore_errors=True)
        fresh.rename(out)
        log(f"Wrote {len(changed)} changed files to {out}, with links to the rest of the kit")
    except (KitError, OSError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
