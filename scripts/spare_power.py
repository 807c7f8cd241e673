"""Power of the spare cells in a sign-off run, summed from its per-instance power table."""
import csv
import sys


def main():
    path = sys.argv[1]
    total = spare = leakage = 0.0
    count = 0
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power = float(row["total_w"])
                total += power
                if row["instance"].startswith("spare_g"):
                    spare += power
                    leakage += float(row["leakage_w"])
                    count += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL spare power: cannot read {path} ({error})")
        return 1
    if count == 0 or total == 0.0:
        print(f"FAIL spare power: no spare cell or no power in {path}")
        return 1
    print(f"spare power: {count} spare cells, {spare * 1e3:.4f} mW ({leakage * 1e3:.4f} mW leakage), "
          f"{100 * spare / total:.3f}% of the {total * 1e3:.2f} mW that the table lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
