# ----------------------------------------------------------------------------
# check_utilization.py    Core utilization of a DEF from its LEFs
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# Fill, decap and tap cells hold no logic
LEFT_OUT_CLASSES = re.compile(r"^CORE\s+(SPACER|WELLTAP)|^ENDCAP")


class ParseError(Exception):
    pass


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise ParseError("macro %s in %s has no SIZE or CLASS" % (match.group(1), path))
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return sites, masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("no UNITS")
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
    if not rows:
        raise ParseError("no ROW")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ParseError("COMPONENTS declares %s, %d found" % (section.group(1), len(components)))
    return int(units.group(1)), rows, components


def core_box(rows, units, sites):
    """Bounding box of the rows in microns."""
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ParseError("no SITE %s in the LEFs" % site)
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        step_x = int(step_x or 0) / units or width
        step_y = int(step_y or 0) / units or height
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + (int(count_x) - 1) * step_x + width)
        y_high = max(y_high, y + (int(count_y) - 1) * step_y + height)
    return x_low, y_low, x_high, y_high


def main():
    parser = argparse.ArgumentParser(description="core utilization of a DEF: cells and macros over the rows' area")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", default="build/tech", help="folder of the technology and cell LEFs")
    parser.add_argument("--target", type=float, help="target utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, points")
    arguments = parser.parse_args()

    try:
        lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
        if not lefs:
            raise ParseError("no LEF in %s" % arguments.lef_dir)
        sites, masters = read_lefs(lefs)
        units, rows, components = read_def(arguments.def_file)
        box = core_box(rows, units, sites)
        unknown = sorted(set(components) - set(masters))
        if unknown:
            raise ParseError("no LEF macro for %s" % ", ".join(unknown[:5]))
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("check_utilization: cannot check %s: %s" % (arguments.def_file, error))
        sys.exit(2)

    cell_area = macro_area = 0.0
    left_out = 0
    for master in components:
        area, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += area
        elif LEFT_OUT_CLASSES.match(kind):
            left_out += 1
        else:
            cell_area += area
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    if core_area <= 0:
        print("check_utilization: cannot check %s: empty core" % arguments.def_file)
        sys.exit(2)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print("check_utilization: %s" % arguments.def_file)
    print("  core      %.3f x %.3f um, %.1f um2" % (box[2] - box[0], box[3] - box[1], core_area))
    print("  cells     %.1f um2 (%d fill and tap cells left out)" % (cell_area, left_out))
    print("  macros    %.1f um2" % macro_area)
    print("  utilization %.2f%%" % utilization)
    if arguments.target is not None:
        if abs(utilization - arguments.target) > arguments.tolerance:
            print("check_utilization: %.2f%% outside %.1f%% +/- %.1f" % (utilization, arguments.target, arguments.tolerance))
            sys.exit(1)
        print("check_utilization: %.2f%% within %.1f%% +/- %.1f" % (utilization, arguments.target, arguments.tolerance))


if __name__ == "__main__":
    main()
