#!/usr/bin/env python3
"""Clips of the final GDS for the flow's KLayout deck, one for each 10 um window of the die.

The deck over the whole die in one session did not end (one operation ran 48 minutes and
grew to 19 GB), so scripts/drc_full.sh runs it on clips instead. Each clip is its window
grown by a halo on every side, so that a marker that a clip edge makes lies in the halo,
and only the markers whose centre lies in the window itself are counted (drc_full.py).
Each clip is flattened before it is written. The deck runs in deep mode and reports a
marker inside a sub-cell in that cell's own coordinates, so on a hierarchical clip such
markers could not be placed on the die.

    drc_windows.py --gds FINAL.gds --out DIR [--halo UM] [--plant WINDOW|auto] (--all | draw folders ...)

With draw folders (signoff output folders of drc draws on the same GDS), only the windows
that none of them reached are clipped. With --plant, only one window is clipped, and a
copy of one standard cell placed inside it gets an M3 shape narrower than M3.W.1 allows,
for drc_full.py --self-test. DIR/windows.json lists each clip, its window and its clip box
in um, and the planted shape.
"""
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_coverage  # noqa: E402

PLANT_LAYER = (30, 0)
PLANT_RULE = "M3.W.1"
PLANT_WIDTH_UM = 0.012
PLANT_LENGTH_UM = 0.216
PLANT_CLEARANCE_UM = 0.1


def plant(layout, top, grid, cells):
    """Put an M3 shape under M3.W.1's 18 nm into a copy of one cell placed inside a window."""
    dbu = layout.dbu
    metal = layout.layer(*PLANT_LAYER)
    centre = ((grid.die[0] + grid.die[2]) / 2, (grid.die[1] + grid.die[3]) / 2)

    def distance(cell):
        column, row = cell
        x = grid.die[0] + (column + 0.5) * grid.pitch_x
        y = grid.die[1] + (row + 0.5) * grid.pitch_y
        return ((x - centre[0]) ** 2 + (y - centre[1]) ** 2, row, column)

    # the shape goes into a standard cell, not the top, so that a marker reported in the
    # cell's own coordinates would land off the planted spot
    for column, row in sorted(cells, key=distance):
        left = grid.die[0] + column * grid.pitch_x
        bottom = grid.die[1] + row * grid.pitch_y
        inner = db.DBox(left + 1.0, bottom + 1.0, left + grid.pitch_x - 1.0, bottom + grid.pitch_y - 1.0)
        for instance in top.each_overlapping_inst(inner):
            if instance.is_regular_array() or not inner.contains(instance.dbbox().p1) \
                    or not inner.contains(instance.dbbox().p2) or "_ASAP7_" not in instance.cell.name:
                continue
            middle = instance.dbbox().center()
            x = round(middle.x, 3)
            y = round(middle.y, 3)
            shape = db.DBox(x - PLANT_WIDTH_UM / 2, y - PLANT_LENGTH_UM / 2,
                            x + PLANT_WIDTH_UM / 2, y + PLANT_LENGTH_UM / 2)
            near = shape.enlarged(PLANT_CLEARANCE_UM, PLANT_CLEARANCE_UM).to_itype(dbu)
            if not db.Region(top.begin_shapes_rec_overlapping(metal, near)).is_empty():
                continue
            original = instance.cell.name
            copy = instance.cell.dup()
            instance.cell_index = copy.cell_index()
            copy.shapes(metal).insert(instance.cplx_trans.inverted() * shape.to_itype(dbu))
            return (column, row), {
                "window": drc_coverage.cell_name((column, row)), "rule": PLANT_RULE,
                "layer": f"{PLANT_LAYER[0]}/{PLANT_LAYER[1]}",
                "box_um": [round(value, 4) for value in (shape.left, shape.bottom, shape.right, shape.top)],
                "cell": copy.name, "copy_of": original, "placed_at": str(instance.dcplx_trans)}
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--halo", type=float, default=1.5, help="um added on every side of a window")
    parser.add_argument("--all", action="store_true", help="clip every window of the die")
    parser.add_argument("--plant", metavar="WINDOW", help="clip only this window (or the one nearest the die "
                        "centre with room, for auto) and plant an M3.W.1 violation in it")
    parser.add_argument("folders", nargs="*", type=Path, help="draws whose windows are left out")
    arguments = parser.parse_args()
    if arguments.all == bool(arguments.folders):
        print("drc_windows: FAIL, give either --all or the draw folders")
        return 1

    layout = db.Layout()
    try:
        layout.read(str(arguments.gds))
    except Exception as error:
        print(f"drc_windows: FAIL {arguments.gds}: {str(error).splitlines()[0]}")
        return 1
    tops = list(layout.top_cells())
    if len(tops) != 1:
        print(f"drc_windows: FAIL {arguments.gds}: {len(tops)} top cells")
        return 1
    top = tops[0]
    index = layout.find_layer(*drc_coverage.DIEAREA)
    die_box = db.Region(top.begin_shapes_rec(index)).bbox() if index is not None else db.Box()
    if die_box.empty():
        print(f"drc_windows: FAIL {arguments.gds}: no die area shape")
        return 1
    dbu = layout.dbu
    die = (die_box.left * dbu, die_box.bottom * dbu, die_box.right * dbu, die_box.top * dbu)
    grid = drc_coverage.Grid(die)

    cells = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]
    if arguments.folders:
        digest = drc_coverage.gds_digest(arguments.gds)
        reached = set()
        options = argparse.Namespace(windows_only=False)
        try:
            for folder in arguments.folders:
                reached.update(drc_coverage.survey(folder, options, {"grid": grid}, digest)["cells"])
        except drc_coverage.CoverageError as error:
            print(f"drc_windows: FAIL {error}")
            return 1
        cells = [cell for cell in cells if cell not in reached]

    planted = None
    if arguments.plant:
        if arguments.plant != "auto":
            cells = [cell for cell in cells if drc_coverage.cell_name(cell) == arguments.plant]
        cell, planted = plant(layout, top, grid, cells)
        if planted is None:
            print(f"drc_windows: FAIL no room for a planted M3 shape in {arguments.plant}")
            return 1
        cells = [cell]

    arguments.out.mkdir(parents=True, exist_ok=True)
    windows = {}
    for column, row in cells:
        name = drc_coverage.cell_name((column, row))
        left = die[0] + column * grid.pitch_x
        bottom = die[1] + row * grid.pitch_y
        core = [left, bottom, left + grid.pitch_x, bottom + grid.pitch_y]
        clip = [max(die[0], core[0] - arguments.halo), max(die[1], core[1] - arguments.halo),
                min(die[2], core[2] + arguments.halo), min(die[3], core[3] + arguments.halo)]
        box = db.Box(*[round(value / dbu) for value in clip])
        clipped = layout.clip(top.cell_index(), box)
        layout.cell(clipped).name = f"{top.name}_{name}"
        layout.cell(clipped).flatten(True)
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.add_cell(clipped)
        path = arguments.out / f"{name}.gds"
        layout.write(str(path), options)
        windows[name] = {"gds": path.name, "window_um": core, "clip_um": clip}
    (arguments.out / "windows.json").write_text(json.dumps(
        {"gds": str(arguments.gds), "digest": drc_coverage.gds_digest(arguments.gds), "halo_um": arguments.halo,
         "die_um": list(die), "grid": [grid.columns, grid.rows], "planted": planted,
         "windows": windows}, indent=1) + "\n")
    print(f"drc_windows: {len(windows)} of {grid.size} windows clipped and flattened into {arguments.out}")
    if planted:
        print(f"drc_windows: planted {planted['rule']} on {planted['layer']} at {planted['box_um']} um in "
              f"{planted['window']}, inside {planted['cell']} (a copy of {planted['copy_of']} at {planted['placed_at']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
