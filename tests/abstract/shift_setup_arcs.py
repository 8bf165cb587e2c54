# ----------------------------------------------------------------------------
# shift_setup_arcs.py    Liberty copy with every setup arc lengthened
# ----------------------------------------------------------------------------

import argparse
import re
import sys

QUOTED = re.compile(r'"([^"]*)"')


def shifted(match, step):
    values = [float(value) + step for value in match.group(1).split(",")]
    return '"' + ",".join("%.4f" % value for value in values) + '"'


def main():
    parser = argparse.ArgumentParser(description="Lengthen every setup_rising arc of a Liberty file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--ps", type=float, default=5.0)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # Timing groups are collected whole, since timing_type may follow the tables.
    output = []
    group = None
    depth = 0
    changed = 0
    for line in lines:
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        if any(re.search(r"timing_type\s*:\s*setup_rising\s*;", text) for text in group):
            in_values = False
            for index, text in enumerate(group):
                if "values" in text and "(" in text:
                    in_values = True
                if in_values:
                    group[index] = QUOTED.sub(lambda match: shifted(match, arguments.ps), text)
                if in_values and ");" in text:
                    in_values = False
            changed += 1
        output.extend(group)
        group = None

    if changed == 0:
        print("shift_setup_arcs: no setup_rising arc in " + arguments.source, file=sys.stderr)
        sys.exit(1)
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(output))
    print("shift_setup_arcs: %s, %d setup arcs %.1f ps longer" % (arguments.target, changed, arguments.ps))


if __name__ == "__main__":
    main()
