#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of the patched copy
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copy's design description at its own sources")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--project-rtl", action="store_true",
                        help="keep the project's own RTL, so that the copy's bench runs on it")
    parser.add_argument("--tests", nargs="+", help="bench runs, one +test= name each, in place of the copy's")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as handle:
        design = json.load(handle)

    # Sources and the bench come from the copy; the specification, flow and
    # constraints are the project's own.
    def moved(path):
        copied = os.path.join(arguments.source, path)
        if not os.path.exists(copied):
            sys.exit("eco design: %s is not in the copy" % path)
        return copied

    if not arguments.project_rtl:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    if arguments.tests:
        design["bench"]["plusargs"] = ["+test=" + test for test in arguments.tests]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
