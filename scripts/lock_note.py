"""Fail unless a sign-off run passed its lock check with the locked limits included.

A configuration of another name than its locked limits file passes the lock check with only
a note when it includes no locked limits file, so the note is looked for here."""
import json
import sys


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        lock = report["checks"]["lock"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL lock note: cannot read the lock check of {path} ({error})")
        return 1
    if lock.get("status") != "pass":
        print(f"FAIL lock note: the lock check of {report.get('name')} is {lock.get('status')}")
        return 1
    own = [note for note in lock.get("notes", []) if "includes no locked" in note]
    if own:
        print(f"FAIL lock note: {report.get('name')}: {own[0]}")
        return 1
    print(f"PASS lock note: {report.get('name')} passed the lock check with the locked limits included "
          f"({len(lock.get('items', []))} items, {len(lock.get('notes', []))} notes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
