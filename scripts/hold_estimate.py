#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

COLUMNS = ["mode", "endpoint", "class", "hold_fast", "hold_slow", "setup_slow", "startpoint",
           "launch_leaf", "capture_leaf", "new_cells", "new_delay"]
MODES = ["func", "shift"]
CLASSES = {
    "1": "scan input, launch flop on the same leaf",
    "2": "scan input, launch flop on another leaf",
    "3": "SRAM input",
    "4": "path from an input port",
    "5": "other functional pin",
}


class EstimateError(Exception):
    pass


def number(path, line, row, column, required=True):
    text = row[column]
    if text == "":
        if required:
            raise EstimateError(f"{path}:{line}: {column} is empty")
        return None
    try:
        value = float(text)
    except ValueError:
        raise EstimateError(f"{path}:{line}: {column} {text!r} is not a number") from None
    if not math.isfinite(value):
        raise EstimateError(f"{path}:{line}: {column} {text!r} is not finite")
    return value


def read_table(path):
    if not path.is_file():
        raise EstimateError(f"{path}: missing")
    endpoints = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise EstimateError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fields = sum(1 for name, value in row.items() if name is not None and value is not None)
                raise EstimateError(f"{path}:{line}: {fields} fields, expected {len(COLUMNS)}")
            if row["mode"] not in MODES:
                raise EstimateError(f"{path}:{line}: mode {row['mode']!r}")
            if row["class"] not in CLASSES:
                raise EstimateError(f"{path}:{line}: class {row['class']!r}")
            key = (row["mode"], row["endpoint"])
            if key in endpoints:
                raise EstimateError(f"{path}:{line}: {row['endpoint']} listed twice in {row['mode']}")
            new_cells = number(path, line, row, "new_cells")
            if new_cells < 0 or new_cells != int(new_cells):
                raise EstimateError(f"{path}:{line}: new_cells {row['new_cells']!r}")
            endpoints[key] = {
                "class": row["class"],
                "hold": number(path, line, row, "hold_fast"),
                "setup": number(path, line, row, "setup_slow", required=False),
                "new_cells": int(new_cells),
                "new_delay": number(path, line, row, "new_delay"),
            }
    for mode in MODES:
        if not any(key[0] == mode for key in endpoints):
            raise EstimateError(f"{path}: no endpoint in {mode}")
    return endpoints


# linear between the two nearest ranks
def percentile(ordered, fraction):
    position = (len(ordered) - 1) * fraction
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def statistics(values):
    if not values:
        return ["0", "", "", "", "", ""]
    ordered = sorted(values)
    count = len(ordered)
    mean = sum(ordered) / count
    deviation = ""
    if count > 1:
        deviation = f"{math.sqrt(sum((value - mean) ** 2 for value in ordered) / (count - 1)):.1f}"
    return [str(count), f"{mean:.1f}", deviation, f"{ordered[0]:.1f}",
            f"{percentile(ordered, 0.01):.1f}", f"{percentile(ordered, 0.05):.1f}"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


STATISTICS = ["count", "mean", "std", "worst", "1st pct", "5th pct"]


def difference_table(groups):
    rows = []
    for mode in MODES:
        for kind in CLASSES:
            values = groups.get((mode, kind), [])
            if values:
                rows.append([mode, kind] + statistics(values))
    return table(["mode", "class"] + STATISTICS, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", type=Path, help="hold_estimate.tcl table of the global-route database")
    parser.add_argument("extracted", type=Path, help="hold_estimate.tcl table of the extracted database")
    parser.add_argument("--margin", type=float, default=20.0, help="flat global-route hold margin, ps")
    parser.add_argument("--near", type=float, default=40.0, help="global-route slack bound of the near set, ps")
    parser.add_argument("--proposal", help="global-route margins to compare, as 1=10,2=22,...")
    parser.add_argument("--output", type=Path, help="reStructuredText tables, else standard output")
    arguments = parser.parse_args()

    try:
        estimate = read_table(arguments.estimate)
        extracted = read_table(arguments.extracted)
        matched = sorted(set(estimate) & set(extracted))
        if not matched:
            raise EstimateError("no endpoint in both tables")
        # both databases come from one run, so more than a few strays means a wrong pair
        strays = len(set(estimate) ^ set(extracted))
        if strays > 0.01 * min(len(estimate), len(extracted)):
            raise EstimateError(f"{strays} endpoints are in one table only, so the two are not of one run")
        if not any(extracted[key]["new_cells"] == 0 for key in matched):
            raise EstimateError(f"{arguments.extracted}: every path has added cells, so the prior database is wrong")
    except EstimateError as error:
        print(f"hold_estimate: FAIL {error}", file=sys.stderr)
        return 1

    hold_all = {}
    hold_near = {}
    setup = {}
    route_raw = {}
    route_net = {}
    reclassified = 0
    for key in matched:
        before = estimate[key]
        after = extracted[key]
        group = (key[0], before["class"])
        if after["class"] != before["class"]:
            reclassified += 1
        difference = after["hold"] - before["hold"]
        if after["new_cells"] > 0:
            route_raw.setdefault(group, []).append(difference)
            route_net.setdefault(group, []).append(difference - after["new_delay"])
            if before["hold"] < arguments.near:
                hold_near.setdefault(group, []).append(difference - after["new_delay"])
            continue
        hold_all.setdefault(group, []).append(difference)
        if before["hold"] < arguments.near:
            hold_near.setdefault(group, []).append(difference)
        if key[0] == "func" and before["setup"] is not None and after["setup"] is not None:
            setup.setdefault(group, []).append(after["setup"] - before["setup"])

    margins = {kind: arguments.margin for kind in CLASSES}
    if arguments.proposal:
        for item in arguments.proposal.split(","):
            kind, _, value = item.partition("=")
            try:
                margin = float(value)
            except ValueError:
                margin = None
            if kind not in CLASSES or margin is None or not math.isfinite(margin):
                print(f"hold_estimate: FAIL proposal {item!r} is not class=ps", file=sys.stderr)
                return 1
            margins[kind] = margin

    # slack before the global-route repair, taken as the slack less the delay of the cells
    # that the stage added on the worst path
    groups = {}
    for key in matched:
        before = estimate[key]
        row = groups.setdefault((key[0], before["class"]), {
            "endpoints": 0, "window": 0, "repaired": 0, "added": [], "negative": 0, "margin_only": 0,
            "under_flat": 0, "deficit_flat": 0.0, "under_proposal": 0, "deficit_proposal": 0.0})
        row["endpoints"] += 1
        if 0 <= before["hold"] < arguments.margin:
            row["window"] += 1
        if before["new_cells"] > 0:
            row["repaired"] += 1
            row["added"].append(before["new_delay"])
        unrepaired = before["hold"] - before["new_delay"]
        if unrepaired < 0:
            row["negative"] += 1
        elif unrepaired < arguments.margin:
            row["margin_only"] += 1
        for name, margin in (("flat", arguments.margin), ("proposal", margins[before["class"]])):
            if unrepaired < margin:
                row[f"under_{name}"] += 1
                row[f"deficit_{name}"] += margin - unrepaired

    only_estimate = len(set(estimate) - set(extracted))
    only_extracted = len(set(extracted) - set(estimate))
    sections = []
    sections.append(table(["class", "endpoint"], [[kind, label] for kind, label in CLASSES.items()]))
    sections.append(f"Hold at FF, extracted minus estimate in ps, every matched endpoint without a "
                    f"route-stage cell on its worst path:\n\n{difference_table(hold_all)}")
    rows = []
    for mode in MODES:
        for kind in CLASSES:
            group = (mode, kind)
            if group in route_raw:
                raw = sorted(route_raw[group])
                net = sorted(route_net[group])
                rows.append([mode, kind, str(len(raw)), f"{sum(raw) / len(raw):.1f}",
                             f"{sum(net) / len(net):.1f}", f"{net[0]:.1f}", f"{percentile(net, 0.05):.1f}"])
    sections.append("Endpoints behind a route-stage delay cell, hold at FF in ps; the cell's own delay "
                    "(its input to the pin after it) is taken out in the last three columns:\n\n"
                    + table(["mode", "class", "count", "mean with cell", "mean without", "worst without",
                             "5th pct without"], rows))
    sections.append(f"Hold at FF, extracted minus estimate in ps, endpoints under {arguments.near:g} ps at global "
                    f"route, those behind a route-stage cell counted with its delay taken out:\n\n"
                    f"{difference_table(hold_near)}")
    rows = []
    for mode in MODES:
        for kind in CLASSES:
            row = groups.get((mode, kind))
            if row is None:
                continue
            added = row["added"]
            rows.append([mode, kind, str(row["endpoints"]), str(row["window"]), str(row["repaired"]),
                         f"{sum(added) / len(added):.1f}" if added else "", str(row["negative"]),
                         str(row["margin_only"])])
    sections.append(f"Global route, hold at FF: endpoints from 0 to {arguments.margin:g} ps as the database stands; "
                    f"endpoints whose worst path passes cells added at global route, and the mean delay of "
                    f"those cells; and, with that delay taken off, endpoints under 0 ps and from 0 to "
                    f"{arguments.margin:g} ps:\n\n"
                    + table(["mode", "class", "endpoints", f"0 to {arguments.margin:g} ps", "with added cells",
                             "mean added", "under 0 before", f"0 to {arguments.margin:g} before"], rows))
    if arguments.proposal:
        rows = []
        for mode in MODES:
            for kind in CLASSES:
                row = groups.get((mode, kind))
                if row is None:
                    continue
                rows.append([mode, kind, f"{margins[kind]:g}", str(row["under_flat"]),
                             f"{row['deficit_flat'] / 1000:.2f}", str(row["under_proposal"]),
                             f"{row['deficit_proposal'] / 1000:.2f}"])
        sections.append(f"Endpoints under the margin before the global-route repair, and the delay that the "
                        f"repair must add to reach it (ns in all), at {arguments.margin:g} ps and at the "
                        f"proposed margin:\n\n"
                        + table(["mode", "class", "proposed ps", f"under {arguments.margin:g}",
                                 f"delay at {arguments.margin:g}", "under proposed", "delay at proposed"], rows))
    rows = []
    for kind in CLASSES:
        values = setup.get(("func", kind), [])
        if values:
            rows.append(["func", kind] + statistics(values))
    sections.append("Setup at SS in func, extracted minus estimate in ps:\n\n"
                    + table(["mode", "class"] + STATISTICS, rows))
    sections.append(f"Endpoints matched {len(matched)}, only at global route {only_estimate}, only extracted "
                    f"{only_extracted}; {reclassified} matched endpoints change class on the extracted "
                    f"worst path and keep their global-route class here.")
    text = "\n\n".join(sections) + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
