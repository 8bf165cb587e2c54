#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Fan-in cones of changed state elements
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

BUFFERS    = ("BUFx", "HB")
BOUNDARY   = ("DFF", "SDF", "ICG", "fakeram")
TIES       = {"TIELOx1": 0, "TIEHIx1": 1}
ENDPOINT   = {"DFF": "D", "SDF": "D", "ICG": "ENA"}
MAX_CELLS  = 1000


def fail(message):
    print("eco cones: " + message, file=sys.stderr)
    sys.exit(1)


def matches(name, pattern):
    # Only * is a wildcard, so that bit indices stay literal
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def base(master):
    return master.split("_ASAP7")[0]


def kind(master, prefixes):
    return any(master.startswith(prefix) for prefix in prefixes)


# ----------------------------------------------------------------------------
# Pin directions from the LEFs
# ----------------------------------------------------------------------------

def read_directions(lef_dir):
    directions = collections.defaultdict(dict)
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    inputs = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "output", "endmodule")):
            continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if match.group(1) is None:
                inputs.add(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add("%s[%d]" % (match.group(3), bit))
            continue
        if statement.startswith("assign"):
            fail("unexpected assign: " + statement[:80])
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail("unparsed statement: " + statement[:80])
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master not in directions:
            fail("no LEF for %s (%s)" % (master, name))
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                bits = [clean(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif value:
                pins[pin] = clean(value)
        cells[name] = (master, pins)
    return inputs, cells


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed state elements")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--changes", required=True, help="file of changed state elements, one pattern a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file of leaves, cells and endpoints")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef_dir)
    inputs, cells = read_netlist(arguments.netlist, directions)

    patterns = []
    with open(arguments.changes) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions[master].get(pin, directions[master].get(pin.split("[")[0]))
            if direction is None:
                fail("pin %s of %s not in its LEF" % (pin, master))
            if direction == "OUTPUT":
                if net in driver:
                    fail("net %s has two drivers" % net)
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Changed state elements and their pins
    endpoints = []
    for name, (master, pins) in sorted(cells.items()):
        if not any(matches(name, pattern) for pattern in patterns):
            continue
        prefix = next((key for key in ENDPOINT if master.startswith(key)), None)
        if prefix is None:
            fail("%s (%s) is not a register or clock gate" % (name, master))
        endpoints.append((name, ENDPOINT[prefix], pins[ENDPOINT[prefix]]))
    for pattern in patterns:
        if not any(matches(name, pattern) for name, _, _ in endpoints):
            fail("pattern %s matches no register or clock gate" % pattern)
    changed = set(name for name, _, _ in endpoints)

    # Nets that feed an unchanged register or clock gate directly, through
    # buffers at most, keep their function and stand for the same net there.
    cuts = {}
    for name, (master, pins) in cells.items():
        prefix = next((key for key in ENDPOINT if master.startswith(key)), None)
        if prefix is None or name in changed:
            continue
        net = pins.get(ENDPOINT[prefix])
        while net is not None and net not in cuts:
            cuts[net] = (name, ENDPOINT[prefix])
            source = driver.get(net)
            if source is None or not kind(base(cells[source[0]][0]), BUFFERS):
                break
            net = cells[source[0]][1].get("A")

    leaves = {}
    cone = []
    inside = set()
    owner = {}
    stack = [(net, name) for name, _, net in endpoints]
    while stack:
        net, endpoint = stack.pop()
        if net in leaves or net in inside:
            continue
        source = driver.get(net)
        if net in ("1'b0", "1'h0"):
            leaves[net] = ("const", "0")
        elif net in ("1'b1", "1'h1"):
            leaves[net] = ("const", "1")
        elif net in cuts and not (source and cells[source[0]][0].startswith(BOUNDARY)):
            leaves[net] = ("dnet",) + cuts[net]
        elif net in inputs:
            leaves[net] = ("port", net)
        elif source is None:
            fail("net %s has no driver" % net)
        elif base(cells[source[0]][0]) in TIES:
            leaves[net] = ("const", str(TIES[base(cells[source[0]][0])]))
        elif kind(cells[source[0]][0], BOUNDARY):
            leaves[net] = ("pin",) + source
        else:
            inside.add(net)
            cone.append(source[0])
            owner[source[0]] = endpoint
            master, pins = cells[source[0]]
            for pin, input_net in pins.items():
                if directions[master][pin] != "OUTPUT":
                    stack.append((input_net, endpoint))
        if len(cone) > MAX_CELLS:
            fail("cone passes %d cells" % MAX_CELLS)

    # ----------------------------------------------------------------------------
    # Tcl for the import stage
    # ----------------------------------------------------------------------------

    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = "%snet_%d" % (arguments.prefix, len(net_ids))
        return net_ids[net]

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from %s\n" % arguments.netlist)
        for net, leaf in sorted(leaves.items(), key=lambda item: net_id(item[0])):
            handle.write("eco_leaf %s %s\n" % (net_id(net), " ".join("{%s}" % word for word in leaf)))
        for index, name in enumerate(sorted(cone)):
            master, pins = cells[name]
            connections = " ".join("%s %s" % (pin, net_id(net)) for pin, net in sorted(pins.items()))
            handle.write("eco_cell %scell_%d %s {%s} {%s}\n" % (arguments.prefix, index, master, connections, name))
        for name, pin, net in endpoints:
            handle.write("eco_endpoint {%s} %s %s\n" % (name, pin, net_id(net)))

    masters = collections.Counter(base(cells[name][0]) for name in cone)
    kinds = collections.Counter(leaf[0] for leaf in leaves.values())
    with open(arguments.report, "w") as handle:
        handle.write("eco cones: %d changed state elements, %d cells, %d leaves\n"
                     % (len(endpoints), len(cone), len(leaves)))
        handle.write("leaves: %s\n" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
        handle.write("cells: %s\n" % ", ".join("%s %d" % item for item in sorted(masters.items())))
        # Cells are counted with the first endpoint that reached them
        counts = collections.Counter(owner.values())
        handle.write("%-60s %s\n" % ("endpoint", "cells"))
        for name, pin, net in endpoints:
            handle.write("%-60s %5d\n" % (name + "/" + pin, counts[name]))
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
