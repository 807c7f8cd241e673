"""Leakage and total power by threshold flavour in a sign-off run, from its per-instance table.

Usage: python3 scripts/vt_power.py build/signoff/NAME/power/instances.tsv
Fill, decap and tap cells are counted apart as physical cells; of the others, cells whose
master ends in _SL are SLVT and in _L LVT, and every other row (the SRAM macros) is apart. Fails on a missing or unreadable table, an unknown column or no SLVT cell.
"""
import csv
import sys


def main():
    if len(sys.argv) != 2:
        print("FAIL vt power: give one instances.tsv")
        return 1
    path = sys.argv[1]
    sums = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"]
                physical = cell.startswith(("FILLER", "DECAP", "TAPCELL"))
                flavour = "physical" if physical else "SLVT" if cell.endswith("_ASAP7_75t_SL") else \
                    "LVT" if cell.endswith("_ASAP7_75t_L") else "other"
                count, leakage, total = sums.get(flavour, (0, 0.0, 0.0))
                sums[flavour] = (count + 1, leakage + float(row["leakage_w"]), total + float(row["total_w"]))
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL vt power: cannot read {path} ({error})")
        return 1
    if "SLVT" not in sums or "LVT" not in sums:
        print(f"FAIL vt power: no SLVT or no LVT cell in {path}")
        return 1
    grand = sum(total for _, _, total in sums.values())
    for flavour in ("LVT", "SLVT", "physical", "other"):
        if flavour in sums:
            count, leakage, total = sums[flavour]
            print(f"vt power: {flavour:8s} {count:6d} instances, leakage {leakage * 1e3:.4f} mW, "
                  f"total {total * 1e3:.3f} mW of {grand * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
