#!/usr/bin/env python3
"""Markers of the flow's KLayout deck on clips of the final GDS, read against sign-off's draws.

Sign-off's drc runs the same deck on a draw of the die's 10 um windows and judges only the
rules that stock blocks do not break. This check stands in for the windows that no draw
reached. scripts/drc_full.sh clips those windows with a halo (drc_windows.py) and runs the
deck on each clip; this script counts the markers whose centre lies in the window itself
(markers that a clip edge makes lie in the halo), and fails on any rule with markers that
sign-off's draws of the same GDS did not show and leave unjudged, that is any rule that a
draw would have judged. It fails as well where a draw failed or judged a marker, where a
clip has no complete report, or where a report cannot be read whole.

A rule with markers in the clips passes only when sign-off lists markers of it, in a draw
that passed, as those of rules that stock blocks break. A rule that appears only in the deck's
own reports of a draw's windows does not pass: on the 1.2 layout one such report held an
M3.W.1 marker that sign-off's violation list of the draw did not, so that basis would have
passed an M3.W.1 fault. A rule whose reach is longer than the halo (CLIP_BLIND) cannot be
judged on a clip and is reported as not judged.

Every clip is flat (drc_windows.py), so the deck reports every marker in the top cell in
die coordinates, and a marker in a sub-cell or outside its clip fails the check.

It does not judge the stock rules: their markers are counted by rule, and nothing more.

With --self-test the folder holds one clip with a planted M3.W.1 shape (drc_windows.py
--plant), and the run passes only if the check fails with a marker of that rule on the
planted shape, in the planted window.
"""
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_coverage  # noqa: E402

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
VALUE_KINDS = ("polygon", "edge-pair", "edge", "box")
EDGE_UM = 0.001


# rules whose reach is longer than a clip's halo, with the reason
CLIP_BLIND = {
    "ACTIVE.LUP.1": "a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), "
                    "longer than the halo; the taps are checked by sign-off's lvs wells item",
}


class FullError(Exception):
    pass


def read_markers(path, window, clip=None):
    """Rule and centre of each marker whose centre lies in the window (left, bottom, right, top, um).

    With the clip box, the report must come from a flat clip: every marker in the top cell
    and inside the clip.
    """
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise FullError(f"{path}: cannot be read ({error})")
    root = tree.getroot()
    if root.tag != "report-database":
        raise FullError(f"{path}: not a report database")
    top_cell = root.findtext("top-cell") or ""
    # a category is named by its rule; the deck writes M1.S.2 under a blank name, with the
    # rule at the head of its description, and some LIG.LISD rules as the rule twice, then
    # " : " and the description ("LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner ..."),
    # which sign-off's drc check reports as the rule alone
    names = {}
    for element in root.iterfind("categories/category"):
        name = element.findtext("name") or ""
        rule = name.strip() or (element.findtext("description") or "").split(":", 1)[0].strip()
        if " : " in rule:
            head = rule.split(" : ", 1)[0].strip()
            half = len(head) // 2
            rule = head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head
        if not rule:
            raise FullError(f"{path}: a category has neither a name nor a rule in its description")
        names[name] = rule
    rules = sorted(set(names.values()))
    if not rules:
        raise FullError(f"{path}: no rule categories, so the deck did not run")
    markers = []
    for number, item in enumerate(root.iterfind("items/item"), 1):
        category = (item.findtext("category") or "")[1:-1]
        if category not in names:
            raise FullError(f"{path}: item {number} has the unknown category {category!r}")
        rule = names[category]
        if clip is not None and item.findtext("cell") != top_cell:
            raise FullError(f"{path}: item {number} ({rule}) lies in the sub-cell {item.findtext('cell')}, "
                            f"in its own coordinates, so the clip was not flat")
        values = [value.text or "" for value in item.iterfind("values/value")]
        if not values:
            raise FullError(f"{path}: item {number} ({rule}) has no shape")
        xs, ys = [], []
        for value in values:
            kind = value.split(":", 1)[0]
            if kind not in VALUE_KINDS:
                raise FullError(f"{path}: item {number} ({rule}): unparsed value {value[:60]!r}")
            for x, y in POINT.findall(value):
                xs.append(float(x))
                ys.append(float(y))
        if not xs:
            raise FullError(f"{path}: item {number} ({rule}): no coordinates in {values[0][:60]!r}")
        if clip is not None and (min(xs) < clip[0] - EDGE_UM or min(ys) < clip[1] - EDGE_UM
                                 or max(xs) > clip[2] + EDGE_UM or max(ys) > clip[3] + EDGE_UM):
            raise FullError(f"{path}: item {number} ({rule}) at ({min(xs)}, {min(ys)}) lies outside its clip")
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        left, bottom, right, top = window
        if left <= centre[0] < right and bottom <= centre[1] < top:
            markers.append((rule, centre))
    return rules, markers


def read_die(gds):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except Exception as error:
        raise FullError(f"{gds}: cannot be read ({str(error).splitlines()[0]})")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise FullError(f"{gds}: {len(tops)} top cells")
    index = layout.find_layer(*drc_coverage.DIEAREA)
    box = db.Region(tops[0].begin_shapes_rec(index)).bbox() if index is not None else db.Box()
    if box.empty():
        raise FullError(f"{gds}: no die area shape")
    dbu = layout.dbu
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=Path, required=True,
                        help="folder of drc_windows.py with a report WINDOW.lyrdb and log WINDOW.log for each clip")
    parser.add_argument("--gds", type=Path, required=True, help="the GDS that the clips and the draws come from")
    parser.add_argument("--self-test", action="store_true",
                        help="the clip holds a planted shape (drc_windows.py --plant); pass only if the check fails on it")
    parser.add_argument("folders", nargs="+", type=Path, help="signoff output folders of drc draws")
    arguments = parser.parse_args()

    try:
        die = read_die(arguments.gds)
        grid = drc_coverage.Grid(die)
        digest = drc_coverage.gds_digest(arguments.gds)
        listing = arguments.windows / "windows.json"
        try:
            clips = json.loads(listing.read_text())
        except (OSError, ValueError) as error:
            raise FullError(f"{listing}: cannot be read ({error})")
        if clips.get("digest") != digest:
            raise FullError(f"{listing}: the clips come from another GDS")
        if not clips.get("windows"):
            raise FullError(f"{listing}: no clip")

        # rules that the draws showed and left unjudged, and the windows they reached
        unjudged = Counter()
        reached = set()
        options = argparse.Namespace(windows_only=False)
        for folder in arguments.folders:
            result = drc_coverage.survey(folder, options, {"grid": grid}, digest)
            by_rule, total, judged, failed_rules = result["markers"]
            report, drc = drc_coverage.read_report(folder)
            if drc.get("status") != "pass" or judged or failed_rules:
                raise FullError(f"{folder}: the draw did not pass (status {drc.get('status')}, "
                                f"{judged} judged markers)")
            unjudged.update(by_rule)
            reached.update(drc_coverage.cell_name(cell) for cell in result["cells"])

        # every window that no draw reached needs its clip
        names = {drc_coverage.cell_name((column, row)) for row in range(grid.rows) for column in range(grid.columns)}
        missing = sorted(names - reached - set(clips["windows"]))
        planted = clips.get("planted")
        if arguments.self_test:
            if not planted or list(clips["windows"]) != [planted["window"]]:
                raise FullError(f"{listing}: no planted shape, or clips other than its window")
        elif planted:
            raise FullError(f"{listing}: the clips hold a planted shape, so they serve only --self-test")
        elif missing:
            raise FullError(f"no clip for the windows {' '.join(missing)}, which no draw reached")

        by_rule = Counter()
        windows_with = Counter()
        by_window = {}
        rule_count = None
        for name, clip in sorted(clips["windows"].items(), key=lambda entry: window_order(entry[0])):
            log = arguments.windows / f"{name}.log"
            if not log.exists() or "Total elapsed" not in log.read_text():
                raise FullError(f"{log}: missing, or the deck did not end")
            window = list(clip["window_um"])
            # the last column and row keep the die's own edge
            if abs(window[2] - die[2]) < EDGE_UM:
                window[2] += EDGE_UM
            if abs(window[3] - die[3]) < EDGE_UM:
                window[3] += EDGE_UM
            rules, markers = read_markers(arguments.windows / f"{name}.lyrdb", window, clip["clip_um"])
            if rule_count is None:
                rule_count = len(rules)
            elif len(rules) != rule_count:
                raise FullError(f"{name}: {len(rules)} rules, where other clips have {rule_count}")
            by_window[name] = markers
            by_rule.update(rule for rule, _ in markers)
            windows_with.update({rule for rule, _ in markers})
    except (FullError, drc_coverage.CoverageError, OSError) as error:
        print(f"drc_full: FAIL {error}")
        return 1

    unreached = len(names - reached)
    print(f"drc_full: the deck ran {rule_count} rules on {len(clips['windows'])} flat clips with a halo of "
          f"{clips['halo_um']} um, {unreached} windows that no draw reached")
    print(f"drc_full: {len(arguments.folders)} draws reached {len(reached)} of {grid.size} windows, "
          f"listed {len(unjudged)} rules as unjudged")
    print(f"  {'rule':<22} {'markers':>8} {'windows':>8}  draws")
    failed = []
    blind = []
    for rule in sorted(by_rule):
        if rule in unjudged:
            verdict = "listed by the draws as a rule that stock blocks break"
        elif rule in CLIP_BLIND:
            verdict = "NOT JUDGED on clips: " + CLIP_BLIND[rule]
            blind.append(rule)
        else:
            verdict = "NOT SEEN: a draw would judge it"
            failed.append(rule)
        print(f"  {rule:<22} {by_rule[rule]:>8} {windows_with[rule]:>8}  {verdict}")

    print("drc_full: markers by window")
    for name, markers in by_window.items():
        counts = Counter(rule for rule, _ in markers)
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
        print(f"  {name:<7} {len(markers):>5}  {listed}")
    for name, markers in by_window.items():
        for rule, (x, y) in markers:
            if rule in failed:
                print(f"  {name:<7} {rule} at ({x:.4f}, {y:.4f})")
    print(f"drc_full: {sum(by_rule.values())} markers in the clipped windows")

    if failed:
        print(f"drc_full: FAIL, markers of {', '.join(failed)} beyond the rules that the draws showed and passed")
    else:
        if blind:
            print(f"drc_full: not judged on clips: {', '.join(blind)}")
        print("drc_full: PASS, every other marker in the clipped windows is of a rule that the draws "
              "showed and passed")
    if arguments.self_test:
        return self_test(planted, by_window, failed)
    return 1 if failed else 0


def self_test(planted, by_window, failed):
    left, bottom, right, top = planted["box_um"]
    found = [(x, y) for rule, (x, y) in by_window[planted["window"]]
             if rule == planted["rule"] and left - EDGE_UM <= x <= right + EDGE_UM
             and bottom - EDGE_UM <= y <= top + EDGE_UM]
    where = f"{planted['rule']} planted at {planted['box_um']} um in {planted['window']}"
    if planted["rule"] not in failed or not found:
        print(f"drc_full: self-test FAIL, the check did not fail on a marker of the {where}")
        return 1
    print(f"drc_full: self-test PASS, the check failed on the {where}, with {len(found)} marker of it "
          f"centred at ({found[0][0]:.4f}, {found[0][1]:.4f})")
    return 0


def window_order(name):
    column, row = re.fullmatch(r"x(\d+)y(\d+)", name).groups()
    return int(row), int(column)


if __name__ == "__main__":
    sys.exit(main())
