# ----------------------------------------------------------------------------
# make_spares_bad_def.py    Copies of a DEF with spare cells taken out
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CLUSTER   = re.compile(r"^(spare_c\d+_r\d+)_")

# East logic, clear of the macros (um)
GAP_WINDOW = (120.0, 90.0, 160.0, 150.0)


def write_without(source, target, removed):
    """Copy of the DEF without the named components; nets keep their pins."""
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                line = "COMPONENTS %d ;\n" % (int(words[1]) - len(removed))
            elif words == ["END", "COMPONENTS"]:
                inside = False
            elif inside and len(words) > 1 and words[0] == "-" and words[1] in removed:
                dropped += 1
                continue
            out.write(line)
    if dropped != len(removed):
        sys.exit("make_spares_bad_def: %d of %d components found in %s" % (dropped, len(removed), source))


def main():
    parser = argparse.ArgumentParser(description="DEFs that the spare check must reject")
    parser.add_argument("source", help="placed or routed DEF with spare clusters")
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    units = None
    clusters = collections.defaultdict(list)
    with open(arguments.source) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = COMPONENT.match(line)
            if match and CLUSTER.match(match.group(1)):
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                clusters[CLUSTER.match(match.group(1)).group(1)].append((match.group(1), match.group(2), x, y))
    if not clusters:
        sys.exit("make_spares_bad_def: no spare clusters in %s" % arguments.source)
    os.makedirs(arguments.out_dir, exist_ok=True)

    # Every cluster whose cells lie in the window goes
    left, bottom, right, top = GAP_WINDOW
    gap = set()
    for name, cells in clusters.items():
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        if left <= x <= right and bottom <= y <= top:
            gap.update(cell[0] for cell in cells)
    if not gap:
        sys.exit("make_spares_bad_def: no cluster in the window %s" % (GAP_WINDOW,))
    target = os.path.join(arguments.out_dir, "spares_gap.def")
    write_without(arguments.source, target, gap)
    print("make_spares_bad_def: %s without %d spare cells in x %g-%g, y %g-%g um" % (target, len(gap), left, right, bottom, top))

    # One cluster loses a NAND2
    name = sorted(clusters)[0]
    lost = [cell[0] for cell in clusters[name] if cell[1].startswith("NAND2")][:1]
    if not lost:
        sys.exit("make_spares_bad_def: cluster %s has no NAND2" % name)
    target = os.path.join(arguments.out_dir, "spares_short.def")
    write_without(arguments.source, target, set(lost))
    print("make_spares_bad_def: %s without %s" % (target, lost[0]))


if __name__ == "__main__":
    main()
