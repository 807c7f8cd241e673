#!/usr/bin/env python3
"""Clips of the final GDS for the flow's KLayout deck, one for each 10 um window of the die.

The deck over the whole die in one session did not end (one operation ran 48 minutes and
grew to 19 GB), so scripts/drc_full.sh runs it on clips instead. Each clip is its window
grown by a halo on every side, so that a marker that a clip edge makes lies in the halo,
and only the markers whose centre lies in the window itself are counted (drc_full.py).

    drc_windows.py --gds FINAL.gds --out DIR [--halo UM] (--all | draw folders ...)

With draw folders (signoff output folders of drc draws on the same GDS), only the windows
that none of them reached are clipped. DIR/windows.json lists each clip, its window and its
clip box in um.
"""
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_coverage  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--halo", type=float, default=1.5, help="um added on every side of a window")
    parser.add_argument("--all", action="store_true", help="clip every window of the die")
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
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.add_cell(clipped)
        path = arguments.out / f"{name}.gds"
        layout.write(str(path), options)
        windows[name] = {"gds": path.name, "window_um": core, "clip_um": clip}
    (arguments.out / "windows.json").write_text(json.dumps(
        {"gds": str(arguments.gds), "digest": drc_coverage.gds_digest(arguments.gds), "halo_um": arguments.halo,
         "die_um": list(die), "grid": [grid.columns, grid.rows], "windows": windows}, indent=1) + "\n")
    print(f"drc_windows: {len(windows)} of {grid.size} windows clipped into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
