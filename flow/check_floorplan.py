# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin, layer and scan targets of the layout
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION     = 56.0
UTILIZATION_TOL = 0.5
ASPECT_RATIO    = 1.3
ASPECT_TOL      = 0.01
# Die of release 1.0, frozen with the RTL and kept by every later release
DIE_OUTLINE     = (187.272, 242.190)
DIE_TOL         = 0.0005
CHAINS_CORE     = 28
CHAINS_FABRIC   = 1
CHAIN_MAX       = 650
CORE_CLOCK      = "clk"
FABRIC_CLOCK    = "hclk"
SYNC_FIRST      = re.compile(r"stage1_q")
SPARE_PREFIX    = "spare_"
REMOVED_LAYERS  = re.compile(r"\b(M8|M9|V7|V8)\b")
SIGNAL_LAYERS   = ("M2", "M7")
STRAP_SHARE_MAX = {"M6": 15.0, "M7": 25.0}
HALO_MIN        = 1.0
CHANNEL_MIN     = 5.0
REPEATER_GAP    = 5.0
DATA_MACRO      = "fakeram7_64x256"
NORTH_MACROS    = ("fakeram7_64x28", "fakeram7_64x21")
SPAN_TOL        = 3.0

# Interface: edge, span along it in core microns (None: whole edge), layers
PIN_TARGETS = [
    ("fetch",      re.compile(r"^fetch_"),                        "top",    None,          None),
    ("fill",       re.compile(r"^fill_"),                         "left",   (150.0, None), {"M4", "M6"}),
    ("flush",      re.compile(r"^flush_"),                        "right",  None,          {"M4", "M6"}),
    ("rename",     re.compile(r"^rename_"),                       "right",  None,          {"M4", "M6"}),
    ("l2fill_in",  re.compile(r"^l2fill_in_"),                    "bottom", (95.0, 140.0), {"M5", "M7"}),
    ("l2fill_out", re.compile(r"^l2fill_out_"),                   "top",    (95.0, 140.0), {"M5", "M7"}),
    ("south",      re.compile(r"^(ahb_|scan_|clk$|hclk$|rst_n$)"), "bottom", None,          None),
]

# DEF orientation: pins of a macro whose LEF pins sit on its west edge face
ORIENT_FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def note(message):
    print("      " + message)


def cannot_run(message):
    print("check_floorplan: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set\s+([A-Z][A-Z0-9_]*)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").strip()
    return text, values


def check_settings(path):
    text, values = read_settings(path)
    print("settings: " + path)
    for line_number, line in enumerate(text.splitlines(), 1):
        code = line.split("#")[0]
        if REMOVED_LAYERS.search(code):
            fail("settings line %d names a removed layer: %s" % (line_number, line.strip()))

    def number(name):
        if name not in values:
            fail("settings: %s is not set" % name)
            return None
        try:
            return float(values[name])
        except ValueError:
            fail("settings: %s is '%s', not a number" % (name, values[name]))
            return None

    utilization = number("CORE_UTILIZATION")
    if utilization is not None and abs(utilization - UTILIZATION) > 1e-6:
        fail("settings: CORE_UTILIZATION %g, target %g" % (utilization, UTILIZATION))
    aspect = number("CORE_ASPECT_RATIO")
    if aspect is not None and abs(aspect - ASPECT_RATIO) > 1e-6:
        fail("settings: CORE_ASPECT_RATIO %g, target %g" % (aspect, ASPECT_RATIO))
    for name, target in (("MIN_ROUTING_LAYER", SIGNAL_LAYERS[0]), ("MAX_ROUTING_LAYER", SIGNAL_LAYERS[1])):
        if values.get(name) != target:
            fail("settings: %s is %s, target %s" % (name, values.get(name), target))
    if values.get("MIN_CLK_ROUTING_LAYER", "M2") not in ("M2", "M3", "M4", "M5"):
        fail("settings: MIN_CLK_ROUTING_LAYER %s" % values.get("MIN_CLK_ROUTING_LAYER"))
    for layer, limit in STRAP_SHARE_MAX.items():
        share = number("PDN_%s_SHARE_MAX" % layer)
        if share is not None and share > limit:
            fail("settings: PDN_%s_SHARE_MAX %g over %g" % (layer, share, limit))
    for name, target in (("SCAN_CORE_CHAINS", CHAINS_CORE), ("SCAN_FABRIC_CHAINS", CHAINS_FABRIC)):
        count = number(name)
        if count is not None and count != target:
            fail("settings: %s %g, target %d" % (name, count, target))
    longest = number("SCAN_CHAIN_MAX")
    if longest is not None and longest > CHAIN_MAX:
        fail("settings: SCAN_CHAIN_MAX %g over %d" % (longest, CHAIN_MAX))
    for name in ("PIN_LAYERS_HOR", "PIN_LAYERS_VER"):
        for layer in values.get(name, "").split():
            if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
                fail("settings: %s holds %s" % (name, layer))
    halo = [float(value) for value in values.get("MACRO_PLACE_HALO", "0").split()]
    if min(halo) < HALO_MIN:
        fail("settings: MACRO_PLACE_HALO %s under %g um" % (values.get("MACRO_PLACE_HALO"), HALO_MIN))
    return values


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name    = name
        self.width   = 0.0
        self.height  = 0.0
        self.block   = False
        self.outputs = set()
        self.pins    = {}


def read_lefs(folder):
    masters = {}
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        cannot_run("no LEF in " + folder)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            master = Master(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            master.width, master.height = float(size.group(1)), float(size.group(2))
            master.block = bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    master.outputs.add(pin.group(1))
                if re.search(r"USE\s+SIGNAL", pin.group(2)) or "USE" not in pin.group(2):
                    rects = []
                    for layer_block in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block.group(2)):
                            rects.append((layer_block.group(1),) + tuple(float(value) for value in rect.groups()))
                    master.pins[pin.group(1)] = rects
            masters[master.name] = master
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    pass


def read_def(path, masters):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    design.text = text
    design.units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design.die = tuple(int(value) / design.units for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design.rows = rows

    design.tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design.tracks[(layer, axis)].append((int(start), int(count), int(step)))

    design.components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master_name, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design.components[unescape(name)] = (master_name, placed.groups() if placed else None)

    design.pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        design.pins[unescape(match.group(1))] = (
            layer.group(1) if layer else None,
            (int(placed.group(1)) / design.units, int(placed.group(2)) / design.units) if placed else None,
            unescape(match.group(2)))

    design.nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2).split("+ ROUTED")[0]
            terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            design.nets[unescape(match.group(1))] = terminals
    return design


def unescape(name):
    return name.replace("\\", "")


def placed_box(design, masters, name):
    master_name, placed = design.components[name]
    master = masters[master_name]
    x, y = int(placed[1]) / design.units, int(placed[2]) / design.units
    width, height = master.width, master.height
    if placed[3] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_outline(design, masters, settings, core):
    die_width  = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    margin = float(settings.get("CORE_MARGIN", "0"))
    core_width  = die_width - 2 * margin
    core_height = die_height - 2 * margin
    note("die %.3f x %.3f um" % (die_width, die_height))
    if abs(die_width - DIE_OUTLINE[0]) > DIE_TOL or abs(die_height - DIE_OUTLINE[1]) > DIE_TOL:
        fail("die %.3f x %.3f um, the frozen outline is %.3f x %.3f um"
             % (die_width, die_height, DIE_OUTLINE[0], DIE_OUTLINE[1]))
    aspect = core_height / core_width
    note("core %.3f x %.3f um, aspect %.3f" % (core_width, core_height, aspect))
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOL:
        fail("core aspect %.3f, target %.2f" % (aspect, ASPECT_RATIO))

    # Cell area as synthesized with scan: no taps, end caps or ties of the flow
    cell_area = macro_area = 0.0
    for name, (master_name, placed) in design.components.items():
        master = masters[master_name]
        area = master.width * master.height
        if master.block:
            macro_area += area
        elif not master_name.startswith("TAPCELL") and name != "scan_tie_lo":
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    note("cells %.0f um2, macros %.0f um2, utilization %.2f%%" % (cell_area, macro_area, utilization))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOL:
        fail("utilization at the floorplan %.2f%%, target %.0f%%" % (utilization, UTILIZATION))
    return (margin, margin, margin + core_width, margin + core_height)


def way_index(name):
    match = re.search(r"way[^0-9]*([0-9]+)", name)
    return int(match.group(1)) if match else None


def check_macros(design, masters, settings, core):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    halo_x, halo_y = (halo + halo)[:2]
    macros = {name: entry for name, entry in design.components.items() if masters[entry[0]].block}
    if len(macros) != 24:
        fail("%d macros, 24 expected" % len(macros))
    boxes = {}
    grid = 0.001
    for name, (master_name, placed) in sorted(macros.items()):
        if placed is None or placed[0] not in ("FIXED", "FIRM"):
            fail("macro %s is not fixed" % name)
            continue
        box = placed_box(design, masters, name)
        boxes[name] = box
        for value in placed[1:3]:
            if int(value) % round(grid * design.units):
                fail("macro %s off the manufacturing grid" % name)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail("macro %s lies outside the core" % name)
        if placed[3] not in ORIENT_FACING:
            fail("macro %s in orientation %s" % (name, placed[3]))
        check_tracks(design, masters, name)

    # Overlaps and the channel in front of each macro's pins
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail("macros %s and %s overlap" % (names[first], names[second]))
    for name, box in boxes.items():
        facing = ORIENT_FACING.get(design.components[name][1][3])
        if facing == "west":
            front = (box[0] - CHANNEL_MIN, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + CHANNEL_MIN, box[3])
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6:
            fail("macro %s faces the core edge with its pins" % name)
        for other, other_box in boxes.items():
            if other != name and front[0] < other_box[2] and other_box[0] < front[2] \
               and front[1] < other_box[3] and other_box[1] < front[3]:
                fail("macro %s: its pins face %s within %.1f um" % (name, other, CHANNEL_MIN))

    # Data columns: ways 0-3 west with pins east, ways 4-7 centre with pins west
    data = {way_index(name): name for name in boxes if design.components[name][0] == DATA_MACRO}
    for way in range(8):
        name = data.get(way)
        if name is None:
            fail("no data macro for way %d" % way)
            continue
        box = [boxes[name][0] - core[0], boxes[name][1] - core[1], boxes[name][2] - core[0], boxes[name][3] - core[1]]
        west = way < 4
        span = (0.0, 34.0) if west else (56.0, 90.0)
        if box[0] < span[0] - 0.5 or box[2] > span[1] + 0.5:
            fail("data way %d at x %.2f-%.2f, outside column x %g-%g" % (way, box[0], box[2], span[0], span[1]))
        if box[3] > 196.0 + 0.5:
            fail("data way %d reaches y %.2f, above the columns' 196" % (way, box[3]))
        facing = ORIENT_FACING.get(design.components[name][1][3])
        if facing != ("east" if west else "west"):
            fail("data way %d faces %s" % (way, facing))
    for column in (range(0, 4), range(4, 8)):
        stack = sorted(boxes[data[way]] for way in column if way in data)
        gaps = [upper[1] - lower[3] for lower, upper in zip(stack, stack[1:])]
        if gaps and max(gaps) < REPEATER_GAP:
            fail("data column of ways %d-%d: widest gap %.2f um, no repeater gap" % (column[0], column[-1], max(gaps)))

    # North strip
    for name, box in boxes.items():
        if design.components[name][0] in NORTH_MACROS and box[1] - core[1] < 196.0:
            fail("%s at y %.2f, under the north strip" % (name, box[1] - core[1]))
        if design.components[name][0] in NORTH_MACROS and box[2] - core[0] > 95.0:
            fail("%s reaches x %.2f, into the pass-through corridor" % (name, box[2] - core[0]))
    for master_name in NORTH_MACROS:
        ways = sorted(way_index(name) for name in boxes if design.components[name][0] == master_name)
        if ways != list(range(8)):
            fail("%s ways %s, 0-7 expected" % (master_name, ways))

    # Halos: no standard cell within the keep-out ring
    intruders = 0
    for name, (master_name, placed) in design.components.items():
        if placed is None or masters[master_name].block:
            continue
        box = placed_box(design, masters, name)
        for macro, macro_box in boxes.items():
            if box[0] < macro_box[2] + halo_x - 1e-6 and macro_box[0] - halo_x + 1e-6 < box[2] \
               and box[1] < macro_box[3] + halo_y - 1e-6 and macro_box[1] - halo_y + 1e-6 < box[3]:
                intruders += 1
                if intruders <= 5:
                    fail("cell %s within the halo of %s" % (name, macro))
    if intruders > 5:
        fail("%d cells within macro halos in all" % intruders)
    note("%d macros placed, halo %.2f x %.2f um" % (len(boxes), halo_x, halo_y))


def check_tracks(design, masters, name):
    master_name, placed = design.components[name]
    master = masters[master_name]
    y0 = int(placed[2])
    grids = design.tracks.get(("M4", "Y"), [])
    if not grids:
        fail("no M4 tracks in the DEF")
        return
    start, count, step = grids[0]
    for pin, rects in master.pins.items():
        for layer, x1, y1, x2, y2 in rects:
            if layer != "M4":
                continue
            if placed[3] in ("FS", "S"):
                centre = y0 + round((master.height - (y1 + y2) / 2) * design.units)
            else:
                centre = y0 + round((y1 + y2) / 2 * design.units)
            if (centre - start) % step:
                fail("macro %s pin %s at y %.3f is off the M4 tracks" % (name, pin, centre / design.units))
                return


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def pin_edge(design, location):
    x, y = location
    distances = {"left": x - design.die[0], "right": design.die[2] - x,
                 "bottom": y - design.die[1], "top": design.die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, core):
    counts = defaultdict(int)
    for name, (layer, location, net) in design.pins.items():
        if location is None:
            fail("pin %s is not placed" % name)
            continue
        if layer and REMOVED_LAYERS.search(layer):
            fail("pin %s on %s" % (name, layer))
        target = next((entry for entry in PIN_TARGETS if entry[1].search(name)), None)
        if target is None:
            fail("pin %s belongs to no interface" % name)
            continue
        group, _, edge, span, layers = target
        counts[group] += 1
        side = pin_edge(design, location)
        if side != edge:
            fail("pin %s on the %s edge, target %s" % (name, side, edge))
            continue
        along = location[1] - core[1] if edge in ("left", "right") else location[0] - core[0]
        if span and (along < span[0] - SPAN_TOL or (span[1] is not None and along > span[1] + SPAN_TOL)):
            fail("pin %s at %.2f along the %s edge, target %s-%s" % (name, along, edge, span[0], span[1] or "end"))
        if layers and layer not in layers:
            fail("pin %s on %s, target %s" % (name, layer, "/".join(sorted(layers))))
    note("pins: " + ", ".join("%s %d" % (group, counts[group]) for group, *_ in PIN_TARGETS))


def check_layers(design):
    for number, line in enumerate(design.text.splitlines(), 1):
        if REMOVED_LAYERS.search(line):
            fail("DEF line %d names a removed layer: %s" % (number, line.strip()[:80]))
            return


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def check_chains(design, masters):
    pin_net = {}
    for name, (layer, location, net) in design.pins.items():
        pin_net[name] = net
    loads = defaultdict(list)
    driver = {}
    inst_pins = defaultdict(dict)
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            inst_pins[inst][pin] = net
            master = masters[design.components[inst][0]]
            if pin in master.outputs:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_on_net = defaultdict(list)
    for name, net in pin_net.items():
        port_on_net[net].append(name)

    def is_buffer(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", design.components[inst][0]) is not None

    def hops(net, seen=None):
        # Scan inputs and ports reached through buffers and inverters
        seen = seen or set()
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port) for port in port_on_net.get(net, [])]
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst) and pin == "A":
                found += hops(inst_pins[inst].get("Y"), seen)
        return found

    def clock_of(inst):
        net = inst_pins[inst].get("CLK")
        for _ in range(40):
            if net is None:
                return None
            ports = [port for port in port_on_net.get(net, []) if port in (CORE_CLOCK, FABRIC_CLOCK)]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master_name = design.components[source[0]][0]
            if master_name.startswith("ICG"):
                net = inst_pins[source[0]].get("CLK")
            elif is_buffer(source[0]):
                net = inst_pins[source[0]].get("A")
            else:
                return None
        return None

    # Spare flops join no chain
    scan_flops = {name for name, (master_name, _) in design.components.items()
                  if master_name.startswith("SDF") and not name.startswith(SPARE_PREFIX)}
    plain_flops = {name for name, (master_name, _) in design.components.items()
                   if re.match(r"DFF|DHL|DLL", master_name)}
    for name in sorted(plain_flops):
        if not SYNC_FIRST.search(name):
            fail("flop %s (%s) is no scan flop" % (name, design.components[name][0]))
    for name in sorted(scan_flops):
        if SYNC_FIRST.search(name):
            fail("synchronizer first stage %s is a scan flop" % name)

    stitched = set()
    lengths = []
    for chain in range(CHAINS_CORE + CHAINS_FABRIC):
        expected = FABRIC_CLOCK if chain >= CHAINS_CORE else CORE_CLOCK
        net = pin_net.get("scan_in[%d]" % chain)
        if net is None:
            fail("no port scan_in[%d]" % chain)
            continue
        length = 0
        clocks = set()
        ended = False
        while net is not None:
            found = hops(net)
            flops = [name for kind, name in found if kind == "flop" and name not in stitched]
            ports = [name for kind, name in found if kind == "port" and name.startswith("scan_out")]
            if ports and not flops:
                if ports != ["scan_out[%d]" % chain]:
                    fail("chain %d ends at %s" % (chain, ports))
                ended = True
                break
            if len(flops) != 1:
                fail("chain %d breaks after %d flops (%d next scan inputs)" % (chain, length, len(flops)))
                break
            flop = flops[0]
            stitched.add(flop)
            length += 1
            clocks.add(clock_of(flop))
            net = inst_pins[flop].get("QN")
        lengths.append(length)
        if not ended:
            fail("chain %d does not reach scan_out[%d]" % (chain, chain))
        if length > CHAIN_MAX:
            fail("chain %d holds %d flops, over %d" % (chain, length, CHAIN_MAX))
        if clocks != {expected}:
            fail("chain %d on clocks %s, target %s" % (chain, sorted(str(clock) for clock in clocks), expected))
    missing = scan_flops - stitched
    if missing:
        fail("%d scan flops on no chain, e.g. %s" % (len(missing), sorted(missing)[:3]))
    if lengths:
        note("chains: %d, %d to %d flops, %d stitched" % (len(lengths), min(lengths), max(lengths), len(stitched)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the layout to its floorplan and scan targets")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef-dir", help="technology folder with the LEFs")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of a placed stage, scan chains stitched")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.floorplan, arguments.placed):
        if path and not os.path.isfile(path):
            cannot_run("no file " + path)
    settings = check_settings(arguments.settings)

    if arguments.floorplan or arguments.placed:
        if not arguments.lef_dir:
            cannot_run("a DEF needs --lef-dir")
        masters = read_lefs(arguments.lef_dir)
    if arguments.floorplan:
        print("floorplan: " + arguments.floorplan)
        design = read_def(arguments.floorplan, masters)
        core = check_outline(design, masters, settings, None)
        check_macros(design, masters, settings, core)
        check_pins(design, core)
        check_layers(design)
    if arguments.placed:
        print("placed: " + arguments.placed)
        design = read_def(arguments.placed, masters)
        margin = float(settings.get("CORE_MARGIN", "0"))
        core = (margin, margin, design.die[2] - margin, design.die[3] - margin)
        check_macros(design, masters, settings, core)
        check_pins(design, core)
        check_layers(design)
        check_chains(design, masters)

    if failures:
        print("check_floorplan: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
