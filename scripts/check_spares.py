# ----------------------------------------------------------------------------
# check_spares.py    Spare clusters: contents and reach over the rows
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import math
import os
import re
import sys

PREFIX        = "spare_"
SPARE_NAME    = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+(?:_\d+)?)$")
CLUSTER       = collections.OrderedDict([
    ("NAND2xp5_ASAP7_75t_R", 2),
    ("NOR2xp33_ASAP7_75t_R", 2),
    ("INVx1_ASAP7_75t_R",    2),
    ("BUFx2_ASAP7_75t_R",    1),
    ("AOI21xp5_ASAP7_75t_R", 1),
    ("AO22x1_ASAP7_75t_R",   1),
    ("SDFHx1_ASAP7_75t_R",   1),
    ("TIELOx1_ASAP7_75t_R",  1),
])
MAX_DISTANCE  = 15.0
MAX_SPREAD    = 5.0
RASTER        = 1.0
MACRO_HALO    = 1.08

# Top-level sections whose content the check does not need
SKIPPED       = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                 "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}
STATEMENTS    = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                 "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
PLACEMENT     = {"PLACED", "FIXED", "COVER"}
ROTATED       = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


Component = collections.namedtuple("Component", "name master x y orient")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, store in (("MACRO", sizes), ("SITE", sites)):
            for match in re.finditer(r"^\s*%s\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$" % kind, text, re.M | re.S):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
                if not size:
                    raise ParseError("%s %s in %s has no SIZE" % (kind.lower(), match.group(1), path))
                store[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                if kind == "MACRO":
                    found = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
                    classes[match.group(1)] = found.group(1) if found else ""
    if not sizes:
        raise ParseError("no MACRO in %s" % " ".join(paths))
    return sizes, classes, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = []
        self.blockages = []


def statements(lines, name, first):
    """Token lists of the statements of a section, up to its END line."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words == ["END", name]:
            if tokens:
                raise ParseError("line %d: %s ends inside a statement" % (number, name))
            return
        if not tokens and words[0] != "-":
            raise ParseError("line %d: unparsed line in %s: %s" % (number, name, line.strip()[:80]))
        tokens.extend(words)
        if tokens[-1] == ";":
            yield number, tokens
            tokens = []
    raise ParseError("%s from line %d has no END" % (name, first))


def point(tokens, index, number):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError("line %d: no point at '%s'" % (number, " ".join(tokens[index:index + 4])))
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise ParseError("line %d: point '%s' is not in whole units" % (number, " ".join(tokens[index:index + 4])))


def read_component(tokens, number):
    if len(tokens) < 4:
        raise ParseError("line %d: short component %s" % (number, " ".join(tokens)))
    name, master = tokens[1], tokens[2]
    x = y = orient = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ParseError("line %d: unparsed component field at '%s'" % (number, " ".join(tokens[index:index + 3])))
        key = tokens[index + 1]
        index += 2
        if key in PLACEMENT:
            x, y = point(tokens, index, number)
            orient = tokens[index + 4]
            index += 5
        elif key == "UNPLACED":
            pass
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "PROPERTY":
            index += 2
        elif key in ("HALO", "ROUTEHALO"):
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise ParseError("line %d: unknown component field + %s" % (number, key))
    return Component(name, master, x, y, orient)


def read_blockage(tokens, number):
    """Box of a hard placement blockage, None for any other kind."""
    if tokens[1] == "LAYER":
        return None
    if tokens[1] != "PLACEMENT":
        raise ParseError("line %d: unparsed blockage %s" % (number, " ".join(tokens[:4])))
    if "+" in tokens and any(word in tokens for word in ("SOFT", "PARTIAL")):
        return None
    if "RECT" not in tokens:
        raise ParseError("line %d: placement blockage without RECT" % number)
    index = tokens.index("RECT") + 1
    low = point(tokens, index, number)
    high = point(tokens, index + 4, number)
    if tokens[index + 8] != ";":
        raise ParseError("line %d: placement blockage of several shapes" % number)
    return (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1]))


def read_def(path):
    design = Design()
    declared = {}
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        pending = []
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ParseError("line %d: text after END DESIGN" % number)
            if not pending and words == ["END", "DESIGN"]:
                ended = True
                continue
            if not pending and words[0] in SKIPPED:
                for _, skipped in lines:
                    if skipped.split() == ["END", words[0]]:
                        break
                else:
                    raise ParseError("%s from line %d has no END" % (words[0], number))
                continue
            if not pending and words[0] in ("COMPONENTS", "BLOCKAGES"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise ParseError("line %d: unparsed line: %s" % (number, line.strip()[:80]))
                declared[words[0]] = int(words[1])
                found = 0
                for statement_number, tokens in statements(lines, words[0], number):
                    found += 1
                    if words[0] == "COMPONENTS":
                        design.components.append(read_component(tokens, statement_number))
                    else:
                        box = read_blockage(tokens, statement_number)
                        if box:
                            design.blockages.append(box)
                if found != declared[words[0]]:
                    raise ParseError("%s declares %d, %d found" % (words[0], declared[words[0]], found))
                continue
            if not pending and words[0] not in STATEMENTS:
                raise ParseError("line %d: unparsed line: %s" % (number, line.strip()[:80]))
            pending.extend(words)
            if pending[-1] != ";":
                continue
            statement, pending = pending, []
            if statement[0] == "UNITS":
                if statement[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ParseError("line %d: unparsed UNITS" % number)
                design.units = int(statement[3])
            elif statement[0] == "ROW":
                design.rows.append((number, statement))
        if pending:
            raise ParseError("the DEF ends inside a statement: %s" % " ".join(pending[:6]))
    if not ended:
        raise ParseError("no END DESIGN")
    if "COMPONENTS" not in declared:
        raise ParseError("no COMPONENTS section")
    if design.units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    if not design.rows:
        raise ParseError("no ROW")
    return design


def row_boxes(design, sites):
    """Rows in microns as (x0, y0, x1, y1)."""
    boxes = []
    scale = float(design.units)
    for number, tokens in design.rows:
        match = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;$",
                         " ".join(tokens))
        if not match:
            raise ParseError("line %d: unparsed ROW" % number)
        site, x, y, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise ParseError("line %d: no LEF for site %s" % (number, site))
        width, height = sites[site]
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or 0) / scale, int(step_y or 0) / scale
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return boxes


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def raster(low, high):
    values = []
    value = low
    while value < high - 1e-9:
        values.append(value)
        value += RASTER
    values.append(high)
    return values


def main():
    parser = argparse.ArgumentParser(description="spare clusters of a placed or routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", help="folder of the technology, cell and macro LEFs")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file; may be repeated")
    parser.add_argument("--halo", type=float, default=MACRO_HALO, help="macro halo outside the standard-cell area, um")
    arguments = parser.parse_args()

    try:
        lefs = list(arguments.lef)
        if arguments.lef_dir:
            found = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
            if not found:
                raise ParseError("no LEF in %s" % arguments.lef_dir)
            lefs.extend(found)
        if not lefs:
            raise ParseError("no LEF given")
        sizes, classes, sites = read_lefs(lefs)
        design = read_def(arguments.def_file)
        rows = row_boxes(design, sites)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("check_spares: cannot run: %s" % error)
        sys.exit(2)

    failures = []
    scale = float(design.units)

    def box_of(component):
        width, height = sizes[component.master]
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.x / scale, component.y / scale
        return x, y, x + width, y + height

    unknown = sorted({component.master for component in design.components if component.master not in sizes})
    if unknown:
        print("check_spares: cannot run: no LEF for %s" % ", ".join(unknown[:5]))
        sys.exit(2)

    # Macros and their halos, and hard placement blockages
    halo = arguments.halo
    excluded = []
    for component in design.components:
        if classes.get(component.master) == "BLOCK":
            if component.x is None:
                failures.append("macro %s is not placed" % component.name)
                continue
            x0, y0, x1, y1 = box_of(component)
            excluded.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    excluded.extend(tuple(value / scale for value in box) for box in design.blockages)

    # Clusters
    clusters = collections.defaultdict(list)
    for component in design.components:
        if not component.name.startswith(PREFIX):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            failures.append("spare %s is not named spare_cCC_rRR_KIND" % component.name)
            continue
        if component.x is None:
            failures.append("spare %s is not placed" % component.name)
            continue
        clusters["c%s_r%s" % match.group(1, 2)].append(component)

    centres = {}
    spread = (0.0, "")
    kinds = collections.Counter()
    area = 0.0
    for name, cells in sorted(clusters.items()):
        masters = collections.Counter(cell.master for cell in cells)
        kinds.update(masters)
        for master, count in CLUSTER.items():
            if masters[master] != count:
                failures.append("cluster %s holds %d %s, %d wanted" % (name, masters[master], master, count))
        for master in sorted(set(masters) - set(CLUSTER)):
            failures.append("cluster %s holds %d %s, which no cluster has" % (name, masters[master], master))
        boxes = [box_of(cell) for cell in cells]
        area += sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        middles = [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in boxes]
        centre = (sum(x for x, _ in middles) / len(middles), sum(y for _, y in middles) / len(middles))
        centres[name] = centre
        for cell, (x, y) in zip(cells, middles):
            distance = math.hypot(x - centre[0], y - centre[1])
            if distance > spread[0]:
                spread = (distance, cell.name)
            if distance > MAX_SPREAD:
                failures.append("spare %s lies %.1f um from its cluster's centre, over %.1f"
                                % (cell.name, distance, MAX_SPREAD))

    # Reach over the standard-cell area, rows outside macros and halos
    worst = (0.0, None, None)
    samples = 0
    if centres:
        core = (min(box[0] for box in rows), min(box[1] for box in rows),
                max(box[2] for box in rows), max(box[3] for box in rows))
        by_height = sorted(rows, key=lambda box: box[1])
        points = list(centres.items())
        for y in raster(core[1], core[3]):
            spans = [(x0, x1) for x0, y0, x1, y1 in by_height if y0 <= y <= y1]
            if not spans:
                continue
            blocked = [(x0, x1) for x0, y0, x1, y1 in excluded if y0 < y < y1]
            for x in raster(core[0], core[2]):
                if not any(x0 <= x <= x1 for x0, x1 in spans) or any(x0 < x < x1 for x0, x1 in blocked):
                    continue
                samples += 1
                distance, nearest = min((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in points)
                if distance > worst[0]:
                    worst = (distance, (x, y), nearest)
        if samples == 0:
            failures.append("no point of the rows lies outside macros and halos")
        elif worst[0] > MAX_DISTANCE:
            failures.append("the standard-cell area at (%.2f, %.2f) lies %.1f um from the nearest cluster centre (%s), over %.1f um"
                            % (worst[1][0], worst[1][1], worst[0], worst[2], MAX_DISTANCE))
    else:
        failures.append("no spare clusters")

    # Report
    print("check_spares: %s" % arguments.def_file)
    print("  %-24s %6d" % ("clusters", len(clusters)))
    for master in list(CLUSTER) + sorted(set(kinds) - set(CLUSTER)):
        print("  %-24s %6d  %8.3f um2" % (master, kinds[master], kinds[master] * sizes[master][0] * sizes[master][1]))
    print("  %-24s %6d  %8.3f um2" % ("spare cells", sum(kinds.values()), area))
    print("  %-24s %6d" % ("raster points", samples))
    if worst[1]:
        print("  worst distance %.2f um at (%.2f, %.2f), nearest cluster %s" % (worst[0], worst[1][0], worst[1][1], worst[2]))
    if spread[1]:
        print("  widest cluster: %s lies %.2f um from its centre" % (spread[1], spread[0]))
    for failure in failures[:20]:
        print("FAIL  " + failure)
    if len(failures) > 20:
        print("FAIL  and %d more" % (len(failures) - 20))
    if failures:
        print("check_spares: FAIL, %d problems" % len(failures))
        sys.exit(1)
    print("check_spares: pass, every raster point within %.1f um of a cluster centre" % MAX_DISTANCE)


if __name__ == "__main__":
    main()
