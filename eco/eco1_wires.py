"""Append the routed segments of the nets that ECO 1 routed again to an image boxes file.

The nets are read from the ECO record's 'nets routed again' lines and their wires from the
DEF; each segment becomes a box 0.4 um wide, so that it shows at the scale of the block."""
import re
import sys

HALF = 0.2


def touched_nets(record):
    nets = set()
    for line in open(record):
        match = re.match(r"round \d+: \d+ nets routed again: (.*)$", line.strip())
        if match:
            nets.update(match.group(1).split())
    return nets


def segments(def_file, nets):
    units = 1000.0
    in_nets = False
    current = None
    text = []
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            current = name if name in nets else None
            text = []
        if current is None:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            routed = " ".join(text)
            for piece in re.split(r"\b(?:ROUTED|NEW)\b", routed)[1:]:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    if previous is not None:
                        yield current, previous, (x, y)
                    previous = (x, y)
            current = None


def main():
    boxes, def_file, record = sys.argv[1:4]
    nets = touched_nets(record)
    count = 0
    found = set()
    with open(boxes, "a") as out:
        for net, (x0, y0), (x1, y1) in segments(def_file, nets):
            out.write("eco_wire %.3f %.3f %.3f %.3f\n" % (min(x0, x1) - HALF, min(y0, y1) - HALF,
                                                       max(x0, x1) + HALF, max(y0, y1) + HALF))
            count += 1
            found.add(net)
    missing = sorted(nets - found)
    print(f"eco wires: {count} segments of {len(found)} of {len(nets)} nets")
    if not nets or missing:
        print(f"FAIL eco wires: no routed segment found for {' '.join(missing) or 'any net'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
