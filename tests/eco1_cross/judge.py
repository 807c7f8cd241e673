"""Judge the crossed benches of ECO 1 from their sign-off reports.

The runs that the change shows in are those whose expected output differs between the
base's cases and ECO 1's at the block's PHI_COLUMNS. The locked bench on the ECO 1 netlist
must fail in exactly those runs at the final netlist and pass at the synthesised (base)
netlist; the patched bench on the base netlist must fail in exactly those runs and in the
zero run at the final netlist and pass at the synthesised (ECO 1) netlist."""
import filecmp
import glob
import json
import os
import re
import sys


def phi_columns():
    text = open("rtl/puc.sv").read()
    match = re.search(r"PHI_COLUMNS\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("FAIL eco1 cross: PHI_COLUMNS not found in rtl/puc.sv")
    return int(match.group(1))


def changed_runs(base, patched, phi):
    runs = set()
    for path in glob.glob(os.path.join(patched, "*", "*", f"phi{phi}", "cout.hex")):
        relative = os.path.relpath(path, patched)
        other = os.path.join(base, relative)
        if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
            runs.add(relative.split(os.sep)[0])
    return runs


def items(report_path):
    try:
        report = json.load(open(report_path))
        gatesim = report["checks"]["gatesim"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL eco1 cross: cannot read gatesim of {report_path} ({error})")
    outcome = {}
    for item in gatesim:
        match = re.match(r"(synth|final)/test=([a-z_]+)", item["name"])
        if not match:
            raise SystemExit(f"FAIL eco1 cross: item {item['name']} not understood")
        outcome[(match.group(1), match.group(2))] = item["status"]
    return outcome


def judge(label, outcome, expected_final):
    failures = 0
    runs = sorted({run for _, run in outcome})
    failed_final = {run for (netlist, run), status in outcome.items() if netlist == "final" and status != "pass"}
    failed_synth = {run for (netlist, run), status in outcome.items() if netlist == "synth" and status != "pass"}
    # the locked bench has no zero run
    expected_final = expected_final & set(runs)
    print(f"{label}: {len(runs)} runs; final netlist fails in {', '.join(sorted(failed_final)) or 'none'}; "
          f"synthesised netlist fails in {', '.join(sorted(failed_synth)) or 'none'}")
    if failed_final != expected_final:
        print(f"FAIL eco1 cross: {label}: expected the final netlist to fail in {', '.join(sorted(expected_final))}")
        failures += 1
    if failed_synth:
        print(f"FAIL eco1 cross: {label}: the synthesised netlist must pass")
        failures += 1
    return failures


def main():
    locked_report, patched_report, base_cases, patched_cases = sys.argv[1:5]
    phi = phi_columns()
    changed = changed_runs(base_cases, patched_cases, phi)
    print(f"runs whose expected output changes at PHI_COLUMNS = {phi}: {', '.join(sorted(changed))}")
    if not changed:
        print("FAIL eco1 cross: no run changes, so the crossed benches cannot show the change")
        return 1
    failures = judge("locked bench on the ECO 1 netlist", items(locked_report), changed)
    failures += judge("patched bench on the base netlist", items(patched_report), changed)
    if failures:
        return 1
    print("PASS eco1 cross: both crossed benches fail exactly in the runs that the change shows in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
