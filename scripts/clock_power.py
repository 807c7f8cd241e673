#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CLOCK_LINES = [
    ("port_buffer", "port buffer", "tree"),
    ("tree_buffer", "tree buffers and inverters", "tree"),
    ("tree_dummy_load", "tree dummy loads", "tree"),
    ("tree_gate", "unit clock gates", "tree"),
    ("sram_port_gate", "SRAM port gates", "tree"),
    ("cfg_clk_tree", "cfg_clk tree", "tree"),
    ("table_gate", "table gates", "table"),
    ("branch_buffer", "branch buffers", "table"),
    ("branch_dummy_load", "branch dummy loads", "table"),
    ("entry_gate", "entry gates", "entry"),
    ("entry_leaf_buffer", "buffers below entry gates", "entry"),
]
OTHER_CLASSES = {"table_flop", "register", "macro"}
TABLES = ("density", "reciprocal", "area")


def fail(message):
    sys.exit(f"clock_power: FAIL, {message}")


def add(sums, key, load, values):
    entry = sums.setdefault(key, [0, 0.0, [0.0] * 4])
    entry[0] += 1
    entry[1] += load
    entry[2] = [total + value for total, value in zip(entry[2], values)]


def read_classes(path):
    if not path.is_file():
        fail(f"{path} not found")
    classes = {}
    known = {name for name, _, _ in CLOCK_LINES} | OTHER_CLASSES
    with path.open() as handle:
        database = re.fullmatch(r"# (\S+) (\d+)", handle.readline().rstrip("\n"))
        if not database:
            fail(f"{path}:1: database line not understood")
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "class", "clock", "cell", "clock_pin_f"]:
            fail(f"{path}:2: header not understood")
        for number, line in enumerate(handle, start=3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in known:
                fail(f"{path}:{number}: line not understood")
            try:
                load = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: clock pin capacitance not a number")
            instance = fields[0].split("/")[0] if fields[1] == "macro" else fields[0]
            if instance in classes and fields[1] != "macro":
                fail(f"{path}:{number}: {instance} listed twice")
            classes.setdefault(instance, [fields[1], 0.0])[1] += load
    return classes, Path(database.group(1)), int(database.group(2))


def read_instances(path):
    if not path.is_file():
        fail(f"{path} not found")
    power = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: header not understood")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: power not a number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path}:{number}: power negative or not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-5 * values[3] + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = values
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_report(path, database):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} not understood")
    source = "power check text not found"
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            source = item.get("text", source)

    # the database must be the one that sign-off read, or the names do not belong to the run
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    listed = {key: value for key, value in inputs.items() if Path(key).name == database.name}
    if not listed:
        fail(f"{path} lists no input named {database.name}")
    if digest not in listed.values():
        fail(f"{database} is not the database that the sign-off run read ({', '.join(listed)})")
    return figures.get("clock_power_mw"), source


def main():
    parser = argparse.ArgumentParser(description="clock power of a sign-off run by part of the clock network")
    parser.add_argument("classes", type=Path)
    parser.add_argument("run", type=Path)
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    classes, database, instance_count = read_classes(args.classes)
    if not database.is_file():
        fail(f"{database} not found")
    power = read_instances(args.run / "power" / "instances.tsv")
    if len(power) != instance_count:
        fail(f"instances.tsv lists {len(power):,} instances, the database holds {instance_count:,}")
    clock_figure, source = read_report(args.run / "report.json", database)

    for required in ("entry_gate", "table_flop"):
        if not any(entry[0] == required for entry in classes.values()):
            fail(f"{args.classes} holds no {required}")
    missing = [name for name in classes if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the clock network not in instances.tsv, first {missing[0]}")

    sums = {}
    for name, (cls, load) in classes.items():
        if cls not in ("register", "macro"):
            add(sums, cls, load, power[name])

    rows = []

    def row(label, count, load, values):
        capacitance = "" if load is None else f"{load * 1e12:.3f}"
        rows.append((label, f"{count:,}", capacitance, *(f"{value * 1e6:.1f}" for value in values)))

    network = [0.0] * 4
    for part in ("tree", "table", "entry"):
        part_sum = [0.0] * 4
        for cls, label, line_part in CLOCK_LINES:
            if line_part != part:
                continue
            count, load, values = sums.get(cls, [0, 0.0, [0.0] * 4])
            row(label, count, load, values)
            part_sum = [a + b for a, b in zip(part_sum, values)]
        network = [a + b for a, b in zip(network, part_sum)]
        row(f"{part}, all", sum(sums.get(c, [0])[0] for c, _, p in CLOCK_LINES if p == part), None, part_sum)
    clock_count = sum(sums.get(c, [0])[0] for c, _, _ in CLOCK_LINES)
    row("clock network", clock_count, None, network)
    count, load, values = sums["table_flop"]
    row("table flops", count, load, values)
    row("clock network and table flops", clock_count + count, None, [a + b for a, b in zip(network, values)])

    # entry gates and table flops by table
    tables = {}
    for name, (cls, load) in classes.items():
        match = re.search(r"\.g_(density|reciprocal|area)_entry\[", name)
        if cls in ("entry_gate", "table_flop") and match:
            add(tables, (match.group(1), cls), load, power[name])
    for cls in ("entry_gate", "table_flop"):
        if sum(tables.get((table, cls), [0])[0] for table in TABLES) != sums[cls][0]:
            fail(f"{cls} instances that belong to no table")
    table_rows = len(rows)
    for table in TABLES:
        for cls, label in (("entry_gate", "entry gates"), ("table_flop", "table flops")):
            row(f"{table} {label}", *tables.get((table, cls), [0, 0.0, [0.0] * 4]))

    headers = ("Part", "Instances", "Clock pins (pF)", "Internal (uW)", "Switching (uW)", "Leakage (uW)", "Total (uW)")
    widths = [max(len(text), *(len(r[i]) for r in rows)) for i, text in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    for block in (rows[:table_rows], rows[table_rows:]):
        lines += [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(r, widths)).rstrip() for r in block]
        lines += [rule, ""]
    lines.append(f"source: {args.run / 'power' / 'instances.tsv'}, sign-off's power check: {source}")
    lines.append(f"classes: {args.classes} from {database}")
    if clock_figure is None:
        lines.append("sign-off's report.json gives no clock_power_mw")
    else:
        difference = network[3] * 1e3 - clock_figure
        lines.append(f"clock network {network[3] * 1e3:.4f} mW against sign-off's clock_power_mw "
                     f"{clock_figure:.4f} mW (difference {difference:+.4f} mW)")
    lines.append("Every instance is counted in one line. A line's switching power is that of the nets its "
                 "instances drive, so the entry gates' clock pins are charged in the switching of the tree "
                 "(or branch) buffers that drive them, and the table flops' clock pins and the wire to them "
                 "in the entry gates' switching.")
    lines.append("Table flops are the registers clocked from an entry gate. Their internal power is the whole "
                 "internal power of the cell (clock, data and scan pins), their switching power is that of "
                 "their output nets (data), and neither is part of sign-off's clock_power_mw. Clock pins are "
                 "the Liberty capacitance at SS of each instance's pin on the clock network.")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        args.output.write_text(text)


if __name__ == "__main__":
    main()
