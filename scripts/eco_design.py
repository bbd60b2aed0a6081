#!/usr/bin/env python3
"""design.json of a patched copy of the sources: every file that the copy holds is
named there, the rest stay where they are."""

import argparse
import json
import os


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the project")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["inc"] = [moved(path, args.copy) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.copy) for path in bench["files"]]
    bench["inc"] = [moved(path, args.copy) for path in bench["inc"]]
    bench["data"] = [moved(path, args.copy) for path in bench["data"]]
    design["model"] = moved(design["model"], args.copy)
    if not any(path.startswith(args.copy) for path in design["files"]):
        raise SystemExit("no source of %s is in %s" % (args.design, args.copy))
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
