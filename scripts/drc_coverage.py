#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
DIEAREA = (235, 0)
ROUTING_VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]

# a window keeps every routing via that touches its grid cell grown by about 0.6 um, and a
# 0.29 um supply via can straddle that edge, so a window is matched to a cell with 1.0 um
# to spare. neighbouring cells then share a 2 um strip.
TOLERANCE_UM = 1.0

MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")
RAN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class CoverageError(Exception):
    pass


def window_index(path):
    match = re.fullmatch(r"window(\d+)\.gds", path.name)
    if not match:
        raise CoverageError(f"{path}: not a numbered window")
    return int(match.group(1))


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise CoverageError(f"{path}: cannot be read ({str(error).splitlines()[0]})")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CoverageError(f"{path}: {len(tops)} top cells")
    top = tops[0]

    die_layer = layout.find_layer(*DIEAREA)
    die = db.Region(top.begin_shapes_rec(die_layer)).bbox() if die_layer is not None else db.Box()
    if die.empty():
        raise CoverageError(f"{path}: no die area shape on {DIEAREA[0]}/{DIEAREA[1]}")

    drawn = db.Region()
    for number, datatype in ROUTING_VIAS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn.insert(top.begin_shapes_rec(index))
    if drawn.is_empty():
        raise CoverageError(f"{path}: no routing via, so the window's region is unknown")

    dbu = layout.dbu
    die_um = (die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)
    box = drawn.bbox()
    box_um = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    return die_um, box_um


class Grid:
    def __init__(self, die):
        self.die = die
        width = die[2] - die[0]
        height = die[3] - die[1]

        # windows of nominally 10 um split the die evenly, so each is a little smaller
        self.columns = math.ceil(width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    @property
    def size(self):
        return self.columns * self.rows

    def cells_holding(self, box):
        left, bottom, right, top = box
        found = []
        for row in range(self.rows):
            lower_edge = self.die[1] + row * self.pitch_y - TOLERANCE_UM
            upper_edge = lower_edge + self.pitch_y + 2 * TOLERANCE_UM
            if bottom < lower_edge or top > upper_edge:
                continue
            for column in range(self.columns):
                left_edge = self.die[0] + column * self.pitch_x - TOLERANCE_UM
                right_edge = left_edge + self.pitch_x + 2 * TOLERANCE_UM
                if left >= left_edge and right <= right_edge:
                    found.append((column, row))
        return found


def cell_name(cell):
    return f"x{cell[0]}y{cell[1]}"


def read_report(folder):
    path = folder / "report.json"
    if not path.exists():
        return None
    try:
        report = json.loads(path.read_text())
        return report, report["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise CoverageError(f"{path}: no drc check in it ({error})")


def count_markers(folder, drc):
    path = folder / "drc" / "violations.txt"
    if not path.exists():
        raise CoverageError(f"{path}: missing")
    by_rule = Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = MARKER.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line {line!r}")
        by_rule[match.group(1)] += 1
    total = sum(by_rule.values())

    # markers of the judged rules, from the check's own figures and failed items
    figures = drc.get("figures", {})
    try:
        judged = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except (KeyError, TypeError):
        raise CoverageError(f"{folder}/report.json: no drc_violations or drc_stock_markers figure")
    if judged + stock != total:
        raise CoverageError(f"{path}: {total} markers, but the report counts {judged} judged and {stock} stock")
    failed_rules = sorted(item["name"].split("/", 1)[1] for item in drc.get("items", [])
                          if item["name"].startswith("rule/") and item["status"] != "pass")
    return by_rule, total, judged, failed_rules


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def survey(folder, arguments, grids, layout_digest):
    if not folder.is_dir():
        raise CoverageError(f"{folder}: no such folder")
    windows = sorted((folder / "drc").glob("window*.gds"), key=window_index)
    if not windows:
        raise CoverageError(f"{folder}: no window*.gds under drc/")
    indexes = [window_index(path) for path in windows]
    if indexes != list(range(len(windows))):
        raise CoverageError(f"{folder}: window numbers are not 0 to {len(windows) - 1}")

    cells = []
    for path in windows:
        die, box = read_window(path)
        grid = grids.setdefault("grid", Grid(die))
        if max(abs(a - b) for a, b in zip(die, grid.die)) > 1e-3:
            raise CoverageError(f"{path}: die {die} differs from {grid.die}")
        holding = grid.cells_holding(box)
        if len(holding) != 1:
            where = ", ".join(cell_name(cell) for cell in holding) or "no cell"
            raise CoverageError(f"{path}: drawn region {tuple(round(v, 3) for v in box)} fits {where}")
        cells.append(holding[0])
    repeated = [cell_name(cell) for cell, count in Counter(cells).items() if count > 1]
    if repeated:
        raise CoverageError(f"{folder}: one draw holds {', '.join(repeated)} more than once")

    loaded = read_report(folder)
    if loaded is None and (not arguments.windows_only or layout_digest):
        raise CoverageError(f"{folder}/report.json: missing")
    result = {"cells": cells, "markers": None, "layout": "-"}
    if loaded is not None:
        report, drc = loaded
        ran = [RAN_NOTE.search(note) for note in drc.get("notes", [])]
        ran = [match for match in ran if match]
        if not ran:
            raise CoverageError(f"{folder}/report.json: no note of the windows that the deck ran on")
        drawn, total = int(ran[0].group(1)), int(ran[0].group(2))
        if drawn != len(windows) or total != grid.size:
            raise CoverageError(f"{folder}: report says {drawn} of {total} windows, "
                                f"found {len(windows)} of a {grid.columns} x {grid.rows} grid")
        gds_inputs = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
        result["layout"] = gds_inputs[0][:12] if len(gds_inputs) == 1 else "?"
        if layout_digest and gds_inputs != [layout_digest]:
            raise CoverageError(f"{folder}: drawn on another GDS ({', '.join(d[:12] for d in gds_inputs)})")
        if not arguments.windows_only:
            result["markers"] = count_markers(folder, drc)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="signoff output folders of drc runs")
    parser.add_argument("--windows-only", action="store_true",
                        help="map the windows and leave the markers out, for draws stopped before the deck ended")
    parser.add_argument("--gds", type=Path, help="every folder must have been drawn on this GDS")
    parser.add_argument("--require-all", action="store_true", help="fail unless the draws reach every window")
    arguments = parser.parse_args()

    try:
        layout_digest = gds_digest(arguments.gds) if arguments.gds else None
    except OSError as error:
        print(f"drc_coverage: FAIL {error}")
        return 1

    grids = {}
    reached = set()
    try:
        for folder in arguments.folders:
            result = survey(folder, arguments, grids, layout_digest)
            seed = re.search(r"seed(\d+)$", folder.name)
            fresh = [cell for cell in result["cells"] if cell not in reached]
            reached.update(result["cells"])
            cells = " ".join(cell_name(cell) for cell in sorted(result["cells"], key=lambda c: (c[1], c[0])))
            print(f"{folder}  seed {seed.group(1) if seed else '-'}  layout {result['layout']}  "
                  f"windows {len(result['cells'])}  new {len(fresh)}")
            print(f"  cells {cells}")
            if result["markers"] is not None:
                by_rule, total, judged, failed_rules = result["markers"]
                rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
                print(f"  markers {total}  judged {judged}  stock {total - judged}"
                      f"  failed rules {', '.join(failed_rules) or 'none'}")
                if rules:
                    print(f"  by rule {rules}")
    except CoverageError as error:
        print(f"drc_coverage: FAIL {error}")
        return 1

    grid = grids["grid"]
    missing = [(column, row) for row in range(grid.rows) for column in range(grid.columns)
               if (column, row) not in reached]
    print(f"grid {grid.columns} x {grid.rows} cells of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um "
          f"over a die of {grid.die[2] - grid.die[0]:.3f} x {grid.die[3] - grid.die[1]:.3f} um")
    print(f"coverage {len(reached)} of {grid.size} windows in {len(arguments.folders)} draws")
    print(f"never reached ({len(missing)}): {' '.join(cell_name(cell) for cell in missing) or 'none'}")
    if arguments.require_all and missing:
        print("drc_coverage: FAIL not every window was reached")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
