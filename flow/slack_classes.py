"""Table of setup endpoints by class, from the rows of flow/slack_classes.tcl."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--title", required=True)
    parser.add_argument("--target", type=float, default=10.0)
    args = parser.parse_args()
    rows = []
    header = None
    with open(args.table) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[2:]
                continue
            if line.startswith("class\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"slack_classes: FAIL, unparsed row: {line!r}")
            rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
    if header is None:
        sys.exit("slack_classes: FAIL, no header line")
    classes = collections.OrderedDict()
    for row in sorted(rows, key=lambda r: r[1]):
        classes.setdefault(row[0], []).append(row)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"From {header}. Endpoints are counted once, at their worst path.")
    print()
    lines = [("class", "worst ps", "under 0", f"under +{args.target:g}", "listed", "worst path")]
    for name, members in classes.items():
        worst = members[0]
        lines.append((name, f"{worst[1]:+.1f}", str(sum(r[1] < 0 for r in members)),
                      str(sum(r[1] < args.target for r in members)), str(len(members)),
                      f"{worst[2]} to {worst[3]}"))
    widths = [max(len(line[i]) for line in lines) for i in range(len(lines[0]))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    for index, line in enumerate(lines):
        print(" ".join(cell.ljust(w) for cell, w in zip(line, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
