#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

CLASS_KEYS = ["1", "2", "3", "4", "5"]
SHARED_KEYS = ["mixed", "shared", "portnet", "portfanout"]


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        rows.setdefault(fields[0], []).append(fields[1:])
    for key in ["columns", "class", "total", "master", "source", "removed", "checked", "cells"] + SHARED_KEYS:
        if key not in rows:
            raise TableError(f"{path}: no '{key}' rows")
    return rows


def number(text):
    if not text.isdigit():
        raise TableError(f"'{text}' is not a count")
    return f"{int(text):,}"


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def grid(header, body):
    table = [header] + body
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def per_class(rows, key):
    values = {fields[0]: fields[1] for fields in rows[key]}
    missing = [item for item in CLASS_KEYS if item not in values]
    if missing:
        raise TableError(f"'{key}' rows lack classes {', '.join(missing)}")
    return values


def document(rows, title, build):
    columns = rows["columns"][0]
    if columns[-1] != "total":
        raise TableError("the column row does not end in 'total'")
    width = len(columns)
    for key in ["class", "total", "master"]:
        for fields in rows[key]:
            if len(fields) != width + 2:
                raise TableError(f"a '{key}' row has {len(fields) - 2} counts for {width} columns")
    classes = {fields[0]: fields for fields in rows["class"]}
    if sorted(classes) != CLASS_KEYS:
        raise TableError("the table does not hold exactly the classes 1 to 5")

    labels = {fields[0]: fields[1] for fields in rows["class"]}
    total = rows["total"][0]
    out = [title, "=" * len(title), ""]
    out.append(paragraph(
        f"The final database ``7_eco.odb`` of {build} contains {number(total[-1])} hold cells. Each is "
        "counted once, under the stage and repair call that added it and under the class of the "
        "endpoints that it serves. The cells are the buffers that ``repair_timing -hold`` names "
        "``hold<N>``, the delay cells ``route_hold_*`` of the route stage and the delay cells "
        "``eco_hold_*`` of the ECO stage."
    ))
    out.append("")

    header = ["class"] + columns
    body = []
    for key in CLASS_KEYS:
        fields = classes[key]
        body.append([f"{key}. {fields[1]}"] + [number(value) for value in fields[2:]])
    body.append(["all hold cells"] + [number(value) for value in total[2:]])
    out += ["Hold cells by class", "-" * 19, "", grid(header, body), ""]

    body = [[fields[0]] + [number(value) for value in fields[2:]] for fields in rows["master"]]
    body.append(["all masters"] + [number(value) for value in total[2:]])
    out += ["Hold cells by master", "-" * 20, "", grid(["master"] + columns, body), ""]

    spans = {fields[0]: fields[1] for fields in rows.get("span", []) if len(fields) > 1 and fields[1]}
    resets = rows.get("resetport", [[None, None] + [""] * width])[0][2:]
    checked = {fields[0]: fields[1] for fields in rows["checked"]}
    out += ["Attribution", "-" * 11, ""]
    out.append(paragraph(
        "The stage of a cell is the first database that holds its name. Within the clock tree and "
        "global-route stages the number of ``hold<N>`` follows the order in which the cells were made, "
        "because the counter behind the names is kept in the database across stages. The sorted "
        "numbers of a stage are therefore split by the counts of the ``Inserted N hold buffers`` lines, "
        "in the order of the calls in the stage log, and the counts must add up to the cells found. "
        f"The first cell of each call stands above the endpoint of the call's first verbose row "
        f"({number(checked.get('first', '0'))} calls checked), and every endpoint that a verbose row "
        f"shows mended lies below a cell of its own call ({number(checked.get('rows', '0'))} rows checked). "
        "The functional constraints have no hold check from the reset ports, so a cell on a reset path "
        "must come from a shift call."
    ))
    out.append("")
    body = []
    for column, reset in zip(columns[:-1], resets):
        span = re.sub(r"(hold[0-9]+|route_hold_\*|eco_hold_\*|flow/[a-z_]+\.tcl)", r"``\1``", spans.get(column, ""))
        body.append([column, span, reset])
    out += [grid(["column", "cell numbers", "cells on reset-port paths"], body), ""]
    out.append(paragraph(
        "The route stage times both modes in one pass and gives each endpoint under its margin one "
        "delay cell, so its cells carry no single mode. An ECO cell takes the modes in which its pin "
        "missed in ``7_eco_changes.txt``."
    ))
    out.append("")

    out += ["Classes", "-" * 7, ""]
    out.append(paragraph(
        "The endpoints of a cell are the flop, clock-gate, macro and output-port pins reached from its "
        "output through buffers, hold cells and logic. Its source is found back from its input through "
        "buffers, inverters and hold cells, and is a flop, a port, a macro or a logic gate. An endpoint "
        "is an SRAM input (class 3) when it is a macro pin, else a data input fed from an input port "
        "(class 4) when the source is an input port. A scan input reached through repeaters alone from "
        "a source flop is class 1 when one tree buffer or clock gate drives both clock pins, and class 2 "
        "otherwise. Every other endpoint is class 5. A cell counts under the class of most of its "
        "endpoints, and a tie goes to the lower class number. A mixed cell serves endpoints of more than "
        "one class."
    ))
    out.append("")
    sources = {}
    for fields in rows["source"]:
        sources.setdefault(fields[1], {})[fields[0]] = fields[2]
    kinds = [kind for kind in ["flop", "port", "macro", "logic", "none"] if kind in sources]
    shared = {key: per_class(rows, key) for key in SHARED_KEYS}
    body = []
    for key in CLASS_KEYS:
        body.append(
            [f"{key}. {labels[key]}"]
            + [number(sources[kind][key]) for kind in kinds]
            + [number(shared["mixed"][key])]
        )
    header = ["class"] + [f"source {kind}" for kind in kinds] + ["mixed cells"]
    out += [grid(header, body), ""]

    out += ["Shared nets", "-" * 11, ""]
    out.append(paragraph(
        "Hold repair moves onto its new cell only the loads that miss, so a load left beside a cell on "
        "its input net had no hold need there. A cell at the head of a port net delays every path from "
        "that port, and it fans out to paths that may not have needed it when it serves more than one "
        "endpoint. Which of those paths needed the delay is not timed here."
    ))
    out.append("")
    body = []
    for key in CLASS_KEYS:
        body.append(
            [f"{key}. {labels[key]}", number(shared["shared"][key]), number(shared["portnet"][key]),
             number(shared["portfanout"][key])]
        )
    header = ["class", "other loads on the input net", "head of a port net", "port head, several endpoints"]
    out += [grid(header, body), ""]

    removed = [(fields[0], fields[1]) for fields in rows["removed"]]
    if any(int(count) for _, count in removed):
        out += ["Cells removed by a later stage", "-" * 30, ""]
        out += [grid(["stage", "hold cells removed"], [[stage, number(count)] for stage, count in removed]), ""]
    else:
        out.append("No hold cell that a stage added was removed by a later stage.")
        out.append("")

    out += ["Cell count", "-" * 10, ""]
    counts = {}
    for stage, label, value in rows["cells"]:
        counts.setdefault(label, {})[stage] = value
    stages = sorted({stage for stage, _, _ in rows["cells"]})
    body = [[label] + [number(counts[label][stage]) for stage in stages] for label in counts]
    out += [grid(["instances"] + [f"``{stage}.odb``" for stage in stages], body), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="hold cell table as reStructuredText")
    parser.add_argument("table", type=Path, help="table written by scripts/hold_classes.tcl")
    parser.add_argument("--title", default="Hold cells")
    parser.add_argument("--build", default="the build")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()
    try:
        text = document(read_table(arguments.table), arguments.title, arguments.build)
    except (OSError, TableError) as error:
        print(f"hold_classes.py: FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        arguments.output.write_text(text + "\n")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
