# ----------------------------------------------------------------------------
# hold_cells.py    Hold-repair cells of a routed DEF by sink
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys
import tomllib

HOLD_PREFIX   = "hold"
SPARE_PREFIX  = "spare_"
SEQUENTIAL    = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE    = re.compile(r"^ICG")
BUS_INDEX     = re.compile(r"(\\?\[\d+\\?\])+$")
PORT          = "PIN"

# Order of the kinds in the tables, and the rule for a string with sinks of
# several kinds: it counts under the first of its kinds in this list.
KIND_ORDER    = ["SI", "D", "SRAM", "clock gate enable", "other logic", "output port"]


class ParseError(Exception):
    pass


Master = collections.namedtuple("Master", "name kind area pins")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if not size or not kind:
                raise ParseError("macro %s in %s has no SIZE or CLASS" % (name, path))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
                if pin.group(3) != pin.group(1):
                    raise ParseError("pin %s of %s in %s ends as %s" % (pin.group(1), name, path, pin.group(3)))
                direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin.group(2))
                use = re.search(r"USE\s+(\w+)\s*;", pin.group(2))
                if not direction:
                    raise ParseError("pin %s of %s in %s has no DIRECTION" % (pin.group(1), name, path))
                pins[pin.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL")
            area = float(size.group(1)) * float(size.group(2))
            masters[name] = Master(name, " ".join(kind.group(1).split()), area, pins)
    if not masters:
        raise ParseError("no MACRO in %s" % " ".join(paths))
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}


def section_count(line, name):
    match = re.match(r"^\s*%s\s+(\d+)\s*;\s*$" % name, line)
    return int(match.group(1)) if match else None


def read_statements(lines, name, first):
    """Statements of a small section, as token lists, up to its END line."""
    statements = []
    tokens = []
    for number, line in lines:
        if re.match(r"^\s*END\s+%s\s*$" % name, line):
            if tokens:
                raise ParseError("line %d: %s ends inside a statement" % (number, name))
            return statements
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] != "-":
            raise ParseError("line %d: unparsed line in %s: %s" % (number, name, line.strip()[:80]))
        tokens.extend(words)
        if tokens[-1] == ";":
            statements.append(tokens)
            tokens = []
    raise ParseError("%s starting at line %d has no END" % (name, first))


def read_nets(lines, design, first):
    """Connections of every net; routing lines are checked for form only."""
    name = None
    connecting = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END" and words[1:] == ["NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise ParseError("line %d: unparsed line in NETS: %s" % (number, line.strip()[:80]))
            name = words[1]
            design.nets[name] = []
            connecting = True
            words = words[2:]
        elif not connecting and words[0] not in ("+", "NEW", ";"):
            raise ParseError("line %d: unparsed line in net %s: %s" % (number, name, line.strip()[:80]))
        index = 0
        while connecting and index < len(words):
            if words[index] in ("+", ";"):
                connecting = False
                break
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ParseError("line %d: unparsed connection in net %s: %s" % (number, name, line.strip()[:80]))
            design.nets[name].append((words[index + 1], words[index + 2]))
            index += 4
        if words and words[-1] == ";":
            name = None
    raise ParseError("NETS starting at line %d has no END" % first)


def read_def(path):
    design = Design()
    declared = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            for name in ("COMPONENTS", "PINS", "NETS"):
                count = section_count(line, name)
                if count is None:
                    continue
                declared[name] = count
                if name == "COMPONENTS":
                    for tokens in read_statements(lines, name, number):
                        if len(tokens) < 3:
                            raise ParseError("component %s has no master" % " ".join(tokens))
                        design.components[tokens[1]] = tokens[2]
                elif name == "PINS":
                    for tokens in read_statements(lines, name, number):
                        direction = re.search(r"\+ DIRECTION (\w+)", " ".join(tokens))
                        if not direction:
                            raise ParseError("pin %s has no DIRECTION" % tokens[1])
                        design.ports[tokens[1]] = direction.group(1)
                else:
                    read_nets(lines, design, number)
    found = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for name, count in found.items():
        if name not in declared:
            raise ParseError("no %s section" % name)
        if count != declared[name]:
            raise ParseError("%s declares %d, %d found" % (name, declared[name], count))
    return design


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    """Driver and loads of every net, and the net at every instance pin."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_at = {}
        missing = sorted({master for master in design.components.values() if master not in masters})
        if missing:
            raise ParseError("no LEF for %s" % ", ".join(missing[:5]))
        for net, connections in design.nets.items():
            for instance, pin in connections:
                direction = self.direction(instance, pin)
                if instance != PORT:
                    self.net_at[(instance, pin)] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ParseError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def direction(self, instance, pin):
        """INPUT or OUTPUT as seen from the net; a port's direction turns over."""
        if instance == PORT:
            if pin not in self.design.ports:
                raise ParseError("net pin %s is no port" % pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports[pin], "INOUT")
        if instance not in self.design.components:
            raise ParseError("net pin of unknown instance %s" % instance)
        master = self.masters[self.design.components[instance]]
        if pin not in master.pins:
            raise ParseError("%s has no pin %s" % (master.name, pin))
        return master.pins[pin][0]

    def signal_pins(self, instance, direction):
        master = self.masters[self.design.components[instance]]
        return [pin for pin, (way, use) in master.pins.items()
                if way == direction and use not in ("POWER", "GROUND") and (instance, pin) in self.net_at]

    def master(self, instance):
        return self.masters[self.design.components[instance]]


def sink_kind(netlist, instance, pin):
    """Kind of a sink, with the SRAM pin family apart."""
    if instance == PORT:
        return "output port", ""
    master = netlist.master(instance)
    if master.kind.startswith("BLOCK"):
        return "SRAM", BUS_INDEX.sub("", pin)
    if SEQUENTIAL.match(master.name) and pin in ("SI", "D"):
        return pin, ""
    if CLOCK_GATE.match(master.name) and pin == "ENA":
        return "clock gate enable", ""
    return "other logic", ""


# ----------------------------------------------------------------------------
# Hold strings
# ----------------------------------------------------------------------------

HoldString = collections.namedtuple("HoldString", "root driver cells sinks kind family")
Sink = collections.namedtuple("Sink", "instance pin kind family last depth")


def hold_strings(netlist):
    design = netlist.design
    holds = sorted(name for name in design.components if name.startswith(HOLD_PREFIX))
    ends = {}
    for cell in holds:
        inputs = netlist.signal_pins(cell, "INPUT")
        outputs = netlist.signal_pins(cell, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            raise ParseError("hold cell %s has %d connected inputs and %d outputs, a buffer has one of each"
                             % (cell, len(inputs), len(outputs)))
        ends[cell] = (netlist.net_at[(cell, inputs[0])], netlist.net_at[(cell, outputs[0])], inputs[0], outputs[0])

    strings = []
    seen = set()
    for root in holds:
        driver = netlist.driver.get(ends[root][0])
        if driver and driver[0] in ends:
            continue
        cells = []
        sinks = []
        waiting = [(root, 1)]
        while waiting:
            cell, depth = waiting.pop()
            if cell in seen:
                raise ParseError("hold cell %s is reached twice" % cell)
            seen.add(cell)
            cells.append(cell)
            for instance, pin in netlist.loads[ends[cell][1]]:
                if instance in ends:
                    waiting.append((instance, depth + 1))
                else:
                    kind, family = sink_kind(netlist, instance, pin)
                    sinks.append(Sink(instance, pin, kind, family, (cell, ends[cell][3]), depth))
        if not sinks:
            kind, family = "unloaded", ""
        else:
            kind = min((sink.kind for sink in sinks), key=KIND_ORDER.index)
            family = min(sink.family for sink in sinks if sink.kind == kind)
        strings.append(HoldString((root, ends[root][2]), driver, cells, sinks, kind, family))
    if len(seen) != len(holds):
        raise ParseError("%d hold cells lie on a loop of hold cells" % (len(holds) - len(seen)))
    return strings


# ----------------------------------------------------------------------------
# Area and power
# ----------------------------------------------------------------------------

def cell_area(netlist, instances):
    """Area of the cells in rows that have a signal pin, as the sign-off counts it."""
    total = 0.0
    for instance in instances:
        master = netlist.master(instance)
        if master.kind.startswith("CORE") and any(use not in ("POWER", "GROUND") for _, use in master.pins.values()):
            total += master.area
    return total


def read_power(path, limits):
    """Watts of every instance, and the sign-off's own power of each macro master."""
    watts = {}
    masters = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ParseError("%s: header %s is no power table" % (path, header))
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError("%s line %d: %d fields, %d expected" % (path, number, len(fields), len(header)))
            try:
                watts[fields[0]] = float(fields[column])
            except ValueError:
                raise ParseError("%s line %d: total_w %r is no number" % (path, number, fields[column]))
            masters[fields[0]] = fields[1]
    added = 0.0
    if limits:
        with open(limits, "rb") as handle:
            per_macro = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for master, milliwatts in per_macro.items():
            added += milliwatts / 1e3 * sum(1 for name in masters.values() if name == master)
    return watts, added


# ----------------------------------------------------------------------------
# Timing tables from flow/hold_paths.tcl
# ----------------------------------------------------------------------------

PATH_FIELDS   = ["sink", "slack", "start", "start_kind", "end", "end_kind", "launch_clock", "capture_clock",
                 "launch_arrival", "capture_arrival", "margin", "required", "string_in", "string_out"]
PATH_NUMBERS  = ["slack", "launch_arrival", "capture_arrival", "margin", "required", "string_in", "string_out"]


def read_paths(path):
    paths = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != PATH_FIELDS:
            raise ParseError("%s: header %s, expected %s" % (path, header, PATH_FIELDS))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PATH_FIELDS):
                raise ParseError("%s line %d: %d fields, %d expected" % (path, number, len(fields), len(PATH_FIELDS)))
            row = dict(zip(PATH_FIELDS, fields))
            for key in PATH_NUMBERS:
                try:
                    row[key] = float(row[key]) if row[key] != "" else None
                except ValueError:
                    raise ParseError("%s line %d: %s %r is no number" % (path, number, key, row[key]))
            paths[row["sink"]] = row
    return paths


def sink_name(sink):
    """Name of a sink pin as the timer has it, without the DEF's escapes."""
    name = sink.pin if sink.instance == PORT else "%s/%s" % (sink.instance, sink.pin)
    return name.replace("\\", "")


def write_sinks(path, strings):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/hold_cells.py: sinks of the hold strings, for flow/hold_paths.tcl\n")
        for number, string in enumerate(strings):
            root_pin = "%s/%s" % string.root
            for sink in string.sinks:
                handle.write("%d\t%s\t%s\t%s/%s\t%s\n" % (number, sink_name(sink), root_pin.replace("\\", ""),
                                                          sink.last[0].replace("\\", ""), sink.last[1], sink.kind))


def clock_source(netlist, instance, pin):
    """Leaf clock net at a clock pin, and the first clock gate above it."""
    leaf = netlist.net_at.get((instance, pin))
    net = leaf
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == PORT:
            return leaf, ""
        if CLOCK_GATE.match(netlist.master(driver[0]).name):
            return leaf, driver[0]
        inputs = netlist.signal_pins(driver[0], "INPUT")
        if len(inputs) != 1:
            return leaf, ""
        net = netlist.net_at[(driver[0], inputs[0])]
    raise ParseError("clock net above %s/%s runs through over 64 buffers" % (instance, pin))


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def kind_label(kind, family):
    return "SRAM %s" % family if kind == "SRAM" else kind


def group_labels(strings):
    """Labels of the sink groups in table order."""
    keys = {(KIND_ORDER.index(string.kind) if string.kind in KIND_ORDER else len(KIND_ORDER), string.family):
            kind_label(string.kind, string.family) for string in strings}
    return [keys[key] for key in sorted(keys)]


def histogram(values, step):
    bins = collections.Counter(int((value // step) * step) for value in values)
    return [("%+d to %+d" % (low, low + step), bins[low]) for low in sorted(bins)]


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))


def report_counts(netlist, strings, power, added_watts):
    total_cells = sum(len(string.cells) for string in strings)
    groups = collections.OrderedDict()
    for string in sorted(strings, key=lambda string: (KIND_ORDER.index(string.kind) if string.kind in KIND_ORDER
                                                      else len(KIND_ORDER), string.family)):
        group = groups.setdefault(kind_label(string.kind, string.family), [0, 0, 0, 0])
        group[0] += 1
        group[1] += len(string.cells)
        group[2] += 1 if any(sink.kind != string.kind for sink in string.sinks) else 0
        group[3] = max(group[3], max(sink.depth for sink in string.sinks) if string.sinks else 0)
    rows = [[label, strings_in, cells, "%.1f%%" % (100.0 * cells / max(total_cells, 1)), mixed, deepest]
            for label, (strings_in, cells, mixed, deepest) in groups.items()]
    rows.append(["total", len(strings), total_cells, "100.0%", sum(row[4] for row in rows), max([0] + [row[5] for row in rows])])
    print_table("Hold cells by first sink (a string of several kinds counts under the first kind in the order %s)"
                % ", ".join(KIND_ORDER),
                ["sink", "strings", "cells", "share", "mixed strings", "longest"], rows)

    masters = collections.Counter(netlist.design.components[cell] for string in strings for cell in string.cells)
    print_table("Hold cells by master", ["master", "cells"], [[name, count] for name, count in masters.most_common()])

    holds = [cell for string in strings for cell in string.cells]
    spares = [name for name in netlist.design.components if name.startswith(SPARE_PREFIX)]
    hold_area = cell_area(netlist, holds)
    spare_area = cell_area(netlist, spares)
    all_area = cell_area(netlist, netlist.design.components)
    print_table("Cell area (um2), cells in rows with a signal pin",
                ["part", "cells", "area", "share"],
                [["hold cells", len(holds), "%.3f" % hold_area, "%.1f%%" % (100.0 * hold_area / all_area)],
                 ["spare cells", len(spares), "%.3f" % spare_area, "%.1f%%" % (100.0 * spare_area / all_area)],
                 ["all cells without spares", "", "%.3f" % (all_area - spare_area),
                  "%.1f%%" % (100.0 * (all_area - spare_area) / all_area)],
                 ["all cells", "", "%.3f" % all_area, "100.0%"]])

    if power is not None:
        missing = [cell for cell in holds if cell not in power]
        if missing:
            raise ParseError("the power table has no row for %d hold cells (%s)" % (len(missing), missing[0]))
        unknown = [name for name in netlist.design.components if name.replace("\\", "") not in power]
        if unknown:
            raise ParseError("the power table has no row for %d instances (%s)" % (len(unknown), unknown[0]))
        hold_watts = sum(power[cell] for cell in holds)
        table_watts = sum(power.values())
        rows = [["hold cells", "%.3f" % (hold_watts * 1e3), "%.2f%%" % (100.0 * hold_watts / table_watts), ""],
                ["table total", "%.3f" % (table_watts * 1e3), "100.00%", ""]]
        if added_watts:
            whole = table_watts + added_watts
            rows[0][3] = "%.2f%%" % (100.0 * hold_watts / whole)
            rows.append(["macros' own power", "%.3f" % (added_watts * 1e3), "", ""])
            rows.append(["sign-off total", "%.3f" % (whole * 1e3), "", "100.00%"])
        print_table("Power (mW)", ["part", "power", "of table", "of sign-off"], rows)

    return total_cells, sum(len(string.cells) for string in strings if string.kind == "SI")


def skew_of(row, uncertainty):
    """Capture less launch clock arrival, after pessimism removal (ps)."""
    if row["launch_arrival"] is None or row["required"] is None:
        return None
    return row["required"] - row["margin"] - uncertainty - row["launch_arrival"]


def worst_rows(string, paths):
    """Worst slack less the string's own delay over its sinks, and that sink's row."""
    worst = None
    for sink in string.sinks:
        row = paths.get(sink_name(sink))
        if row is None:
            raise ParseError("the timing table has no row for %s" % sink_name(sink))
        if row["slack"] is None:
            continue
        margin = row["slack"] - (row["string_out"] - row["string_in"])
        if worst is None or margin < worst[0]:
            worst = (margin, row)
    return worst


def report_timing(netlist, strings, modes, uncertainty):
    """Mode that needs each string, causes of the functional ones, clocks of the scan ones."""
    def_name = {name.replace("\\", ""): name for name in netlist.design.components}
    verdicts = ["shift", "func", "both", "neither"]
    needs = collections.defaultdict(collections.Counter)
    causes = collections.defaultdict(collections.Counter)
    functional_skew = []
    scan_skew = collections.defaultdict(list)
    scan_cells = collections.Counter()
    spare = []

    for string in strings:
        if not string.sinks:
            continue
        label = kind_label(string.kind, string.family)
        worst = {mode: worst_rows(string, paths) for mode, paths in modes.items()}
        needed = [mode for mode, found in worst.items() if found is not None and found[0] < 0]
        verdict = "both" if len(needed) == 2 else needed[0] if needed else "neither"
        needs[label][verdict] += len(string.cells)
        needs[label]["strings " + verdict] += 1
        if verdict == "neither":
            known = [found[0] for found in worst.values() if found is not None]
            if known:
                spare.append((min(known), len(string.cells)))

        found = worst["func"] or worst["shift"]
        if found is None:
            continue
        row = found[1]
        skew = skew_of(row, uncertainty)
        if string.kind == "SI":
            if row["start_kind"] != "cell":
                key = "starts at a %s" % row["start_kind"]
            else:
                launch = def_name.get(row["start"].rsplit("/", 1)[0])
                capture = def_name.get(row["end"].rsplit("/", 1)[0])
                if launch is None or capture is None:
                    raise ParseError("path %s to %s names no instance of the DEF" % (row["start"], row["end"]))
                launch_leaf, launch_gate = clock_source(netlist, launch, "CLK")
                capture_leaf, capture_gate = clock_source(netlist, capture, "CLK")
                if launch_leaf == capture_leaf:
                    key = "same leaf clock net"
                elif launch_gate and launch_gate == capture_gate:
                    key = "same clock gate, other leaf nets"
                elif launch_gate and capture_gate:
                    key = "other clock gates"
                else:
                    key = "no common gate, one or both ungated"
            scan_skew[key].append(skew)
            scan_cells[key] += len(string.cells)
            continue
        if row["start_kind"] == "port":
            cause = "input port"
        elif row["end_kind"] == "macro":
            cause = "SRAM hold requirement"
        elif skew is not None and skew > 0:
            cause = "clock skew"
            functional_skew.append(skew)
        else:
            cause = "none of these"
        causes[label][cause] += len(string.cells)
        causes[label]["strings " + cause] += 1

    labels = [label for label in group_labels(strings) if label in needs]
    rows = [[label] + ["%d (%d)" % (needs[label][verdict], needs[label]["strings " + verdict]) for verdict in verdicts]
            for label in labels]
    rows.append(["total"] + ["%d (%d)" % (sum(needs[label][verdict] for label in labels),
                                          sum(needs[label]["strings " + verdict] for label in labels))
                             for verdict in verdicts])
    print_table("Hold cells (strings) by the mode whose hold check needs them: slack less the string's delay below 0",
                ["sink"] + verdicts, rows)
    bins = histogram([value for value, _ in spare], 5)
    cells = collections.Counter(int((value // 5) * 5) for value, count in spare for _ in range(count))
    print_table("Strings that no mode needs, by their worst slack less the string's delay (ps)",
                ["slack", "strings", "cells"],
                [[label, count, cells[int(label.split()[0])]] for label, count in bins])

    kinds = ["input port", "SRAM hold requirement", "clock skew", "none of these"]
    rows = [[label] + ["%d (%d)" % (causes[label][cause], causes[label]["strings " + cause]) for cause in kinds]
            for label in group_labels(strings) if label in causes]
    print_table("Causes of the functional strings, cells (strings), from the worst path of the functional mode",
                ["sink"] + kinds, rows)
    print_table("Clock skew of the functional strings caused by skew (capture less launch after pessimism removal, ps)",
                ["skew", "strings"], histogram(functional_skew, 10))

    all_scan = [skew for values in scan_skew.values() for skew in values if skew is not None]
    print_table("Clock skew of the SI strings (capture less launch after pessimism removal, ps)",
                ["skew", "strings"], histogram(all_scan, 10))
    rows = []
    for key, values in sorted(scan_skew.items(), key=lambda item: -len(item[1])):
        known = sorted(value for value in values if value is not None)
        median = "%.1f" % known[len(known) // 2] if known else ""
        rows.append([key, len(values), scan_cells[key], median])
    print_table("Clocks of the SI strings' launch and capture flops", ["clocks", "strings", "cells", "median skew"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hold-repair cells of a routed DEF by first sink, area and power")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", help="folder of the technology, cell and macro LEFs")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file; may be repeated")
    parser.add_argument("--power", help="per-instance power table (instances.tsv) of the sign-off")
    parser.add_argument("--limits", help="limits TOML whose power.macro_mw the sign-off adds to the table")
    parser.add_argument("--max-si", type=int, help="most hold cells allowed on strings that end at SI")
    parser.add_argument("--max-total", type=int, help="most hold cells allowed in all")
    parser.add_argument("--max-area", type=float, help="most cell area allowed without the spare cells, um2")
    parser.add_argument("--sinks", help="write the strings' sinks for flow/hold_paths.tcl to this file")
    parser.add_argument("--paths-func", help="timing table of the functional mode from flow/hold_paths.tcl")
    parser.add_argument("--paths-shift", help="timing table of the shift mode from flow/hold_paths.tcl")
    parser.add_argument("--hold-uncertainty", type=float, default=8.0, help="hold uncertainty of both clocks, ps")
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
        if bool(arguments.paths_func) != bool(arguments.paths_shift):
            raise ParseError("give the timing tables of both modes")
        masters = read_lefs(lefs)
        netlist = Netlist(read_def(arguments.def_file), masters)
        strings = hold_strings(netlist)
        power, added = read_power(arguments.power, arguments.limits) if arguments.power else (None, 0.0)
        print("hold_cells: %s" % arguments.def_file)
        total, scan = report_counts(netlist, strings, power, added)
        area = cell_area(netlist, [name for name in netlist.design.components if not name.startswith(SPARE_PREFIX)])
        if arguments.sinks:
            write_sinks(arguments.sinks, strings)
        if arguments.paths_func:
            modes = {"func": read_paths(arguments.paths_func), "shift": read_paths(arguments.paths_shift)}
            report_timing(netlist, strings, modes, arguments.hold_uncertainty)
    except (OSError, UnicodeDecodeError, ParseError, tomllib.TOMLDecodeError) as error:
        print("hold_cells: cannot run: %s" % error)
        sys.exit(2)

    print()
    over = False
    for label, count, limit in (("ending at SI", scan, arguments.max_si), ("in all", total, arguments.max_total)):
        if limit is None:
            continue
        if count > limit:
            print("hold_cells: %d hold cells %s, over the limit of %d" % (count, label, limit))
            over = True
        else:
            print("hold_cells: %d hold cells %s, limit %d" % (count, label, limit))
    if arguments.max_area is not None:
        if area > arguments.max_area:
            print("hold_cells: cell area without spares %.1f um2, over the limit of %.1f um2" % (area, arguments.max_area))
            over = True
        else:
            print("hold_cells: cell area without spares %.1f um2, limit %.1f um2" % (area, arguments.max_area))
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
