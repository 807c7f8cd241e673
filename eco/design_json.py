"""Write the design description of a patched copy, with its paths under the copy."""
import json
import os
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)
    inside = lambda path: os.path.join(copy, path)
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [inside(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [inside(path) for path in design["bench"]["data"]]
    design["model"] = inside(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
