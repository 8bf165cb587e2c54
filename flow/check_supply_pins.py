# ----------------------------------------------------------------------------
# check_supply_pins.py    Supply pins of an abstract LEF on the straps
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def cannot_run(message):
    print("check_supply_pins: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF macro and its pins
# ----------------------------------------------------------------------------

def read_macro(path, name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(str(error))
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                      text, re.M | re.S)
    if not match:
        cannot_run("no MACRO %s in %s" % (name, path))
    return match.group(1)


def pin_shapes(body, pin):
    # {layer: [(x1, y1, x2, y2)]} of the pin's ports, and its USE
    match = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(pin), re.escape(pin)), body, re.M | re.S)
    if not match:
        return None, {}
    use = re.search(r"\bUSE\s+(\w+)", match.group(1))
    shapes = {}
    layer = None
    for line in match.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return (use.group(1) if use else None), shapes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail unless VDD and VSS are pins on the strap layer")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--min-span", type=float, default=0.9,
                        help="least strap length as a share of the macro height")
    arguments = parser.parse_args()

    body = read_macro(arguments.lef, arguments.macro)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        cannot_run("macro %s has no SIZE" % arguments.macro)
    height = float(size.group(2))

    failures = []
    for net, use in SUPPLIES.items():
        found_use, shapes = pin_shapes(body, net)
        if found_use is None and not shapes:
            failures.append("no pin %s" % net)
            continue
        if found_use != use:
            failures.append("pin %s has USE %s, not %s" % (net, found_use, use))
        straps = [rect for rect in shapes.get(arguments.layer, [])
                  if rect[3] - rect[1] >= arguments.min_span * height]
        others = sorted(layer for layer in shapes if layer != arguments.layer)
        if not straps:
            failures.append("pin %s has no %s strap spanning %.0f%% of the height"
                            % (net, arguments.layer, 100 * arguments.min_span))
        else:
            print("check_supply_pins: %s: %d %s straps from y = %.3f to %.3f um%s"
                  % (net, len(straps), arguments.layer, min(rect[1] for rect in straps),
                     max(rect[3] for rect in straps),
                     ", also on " + " ".join(others) if others else ""))

    if failures:
        for failure in failures:
            print("check_supply_pins: FAIL %s: %s" % (arguments.lef, failure))
        sys.exit(1)
    print("check_supply_pins: ok   %s" % arguments.lef)


if __name__ == "__main__":
    main()
