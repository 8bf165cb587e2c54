# ----------------------------------------------------------------------------
# compare_spef.py    Net capacitance of two SPEF files, net by net
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import statistics
import sys

ESCAPE = re.compile(r"\\(.)")


class Net:
    __slots__ = ("total", "ground", "coupling", "pin_ground", "nodes", "resistance",
                 "resistors", "pins", "neighbours")

    def __init__(self, total):
        self.total      = total
        self.ground     = 0.0
        self.coupling   = 0.0
        self.pin_ground = 0.0
        self.nodes      = set()
        self.resistance = 0.0
        self.resistors  = 0
        self.pins       = 0
        self.neighbours = set()


def plain(name):
    return ESCAPE.sub(r"\1", name)


def read_spef(path):
    names = {}
    nets = {}
    scale = 1.0
    section = None
    net = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if not line or line[0] == "\n":
                continue
            if line[0] == "*":
                head = line.split(None, 1)[0]
                if head == "*D_NET":
                    _, token, total = line.split()
                    net_name = plain(names.get(token, token))
                    net = Net(float(total) * scale)
                    nets[net_name] = net
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    net = None
                    section = None
                elif head == "*NAME_MAP":
                    section = "*NAME_MAP"
                elif head == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif section == "*NAME_MAP" and head[1:].isdigit():
                    token, name = line.split(None, 1)
                    names[token] = name.strip()
                elif section == "*CONN" and net is not None and head in ("*P", "*I"):
                    net.pins += 1
                continue
            if net is None:
                continue
            fields = line.split()
            if section == "*CAP":
                if len(fields) == 3:
                    value = float(fields[2]) * scale
                    net.ground += value
                    net.nodes.add(fields[1])
                    if ":" in fields[1] and not fields[1].split(":")[-1].isdigit():
                        net.pin_ground += value
                elif len(fields) == 4:
                    value = float(fields[3]) * scale
                    net.coupling += value
                    other = fields[2].rsplit(":", 1)[0]
                    net.neighbours.add(plain(names.get(other, other)))
            elif section == "*RES" and len(fields) == 4:
                net.resistance += float(fields[3])
                net.resistors += 1
    for net in nets.values():
        net.nodes = len(net.nodes)
    return nets


# ----------------------------------------------------------------------------
# Routed wires of each net, from the DEF
# ----------------------------------------------------------------------------

def read_def_wires(path):
    """Length by layer (um), vias by kind and patches of each net."""
    wires = {}
    units = 1000.0
    inside = False
    name = None
    features = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            index = 0
            if tokens[0] == "-":
                name = plain(tokens[1])
                features = collections.Counter()
                wires[name] = features
                layer = None
                continue
            if features is None:
                continue
            while index < len(tokens):
                token = tokens[index]
                if token in ("+", "ROUTED", "NEW", "FIXED", "COVER"):
                    if token in ("NEW", "ROUTED", "FIXED", "COVER") and index + 1 < len(tokens):
                        layer = tokens[index + 1]
                        last = None
                        index += 2
                        continue
                    index += 1
                elif token == "(" and layer is None:
                    index += 4
                elif token == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    if last is None:
                        point = (float(x), float(y))
                    else:
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        features[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                    index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ")" else 3
                elif token == "RECT":
                    features["patch " + layer] += 1
                    index += 6
                elif token.upper().startswith("VIA"):
                    kind = re.match(r"(?i)via(\d)", token)
                    features["via " + (kind.group(1) if kind else token)] += 1
                    index += 1
                elif token == ";":
                    features = None
                    break
                else:
                    index += 1
    return wires


def layer_fit(flow, reference, wires, names):
    """Least-squares capacitance per um of each layer, per via and per pin."""
    import numpy
    columns = sorted({key for name in names for key in wires.get(name, {})
                      if not key.startswith("patch")})
    columns.append("pin")
    rows = []
    for name in names:
        features = wires.get(name, {})
        rows.append([features.get(key, 0.0) for key in columns[:-1]] + [reference[name].pins])
    matrix = numpy.array(rows)
    print("\nCapacitance by layer: least-squares fit over common nets (fF per um, per via, per pin)")
    print(f"  {'term':8s} {'amount':>12s} {'flow':>9s} {'ref':>9s} {'flow pF':>9s} {'ref pF':>9s}")
    fits = {}
    for label, nets in (("flow", flow), ("ref", reference)):
        target = numpy.array([nets[name].total * 1e3 for name in names])
        fits[label], *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    amounts = matrix.sum(axis=0)
    for index, key in enumerate(columns):
        print(f"  {key:8s} {amounts[index]:12.1f} {fits['flow'][index]:9.4f} {fits['ref'][index]:9.4f} "
              f"{fits['flow'][index] * amounts[index] * 1e-3:9.3f} {fits['ref'][index] * amounts[index] * 1e-3:9.3f}")


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def summary(label, nets):
    total    = sum(net.total for net in nets.values())
    ground   = sum(net.ground for net in nets.values())
    coupling = sum(net.coupling for net in nets.values())
    print(f"{label:10s} nets {len(nets):7d}  total {total:8.2f} pF  ground {ground:8.2f} pF  "
          f"coupling {coupling:8.2f} pF (each pair once {coupling / 2:8.2f} pF)")
    return total


def ratio_table(title, pairs, unit="pF"):
    print(f"\n{title}")
    print(f"  {'class':28s} {'nets':>7s} {'flow ' + unit:>9s} {'ref ' + unit:>9s} {'sum':>7s} "
          f"{'p10':>7s} {'median':>7s} {'p90':>7s}")
    for name, rows in pairs:
        if not rows:
            continue
        ratios = [flow / reference for flow, reference in rows if reference > 0]
        flow_sum = sum(flow for flow, _ in rows)
        reference_sum = sum(reference for _, reference in rows)
        print(f"  {name:28s} {len(rows):7d} {flow_sum:9.4g} {reference_sum:9.4g} "
              f"{flow_sum / reference_sum if reference_sum else float('nan'):7.3f} "
              f"{percentile(ratios, 0.1):7.3f} {statistics.median(ratios):7.3f} {percentile(ratios, 0.9):7.3f}")


def main():
    parser = argparse.ArgumentParser(description="Compare net capacitance of two SPEF files.")
    parser.add_argument("flow", help="SPEF under test")
    parser.add_argument("reference", help="reference SPEF (sign-off)")
    parser.add_argument("--total-tolerance", type=float, default=0.03)
    parser.add_argument("--median-tolerance", type=float, default=0.05)
    parser.add_argument("--list", type=int, default=10, help="nets listed at each extreme")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for a fit by layer")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    reference = read_spef(args.reference)

    # Totals
    print("Total capacitance is the sum of *D_NET values: ground plus every coupling")
    print("that the net lists, so a coupling between two nets counts in both.\n")
    flow_total = summary("flow", flow)
    reference_total = summary("reference", reference)

    common = sorted(set(flow) & set(reference))
    flow_only = sorted(set(flow) - set(reference))
    reference_only = sorted(set(reference) - set(flow))
    print(f"\ncommon nets {len(common)}, flow only {len(flow_only)}, reference only {len(reference_only)}")
    for label, names, nets in (("flow only", flow_only, flow), ("reference only", reference_only, reference)):
        if not names:
            continue
        capacitance = sum(nets[name].total for name in names)
        by_pins = collections.Counter(min(nets[name].pins, 3) for name in names)
        wired = sum(1 for name in names if nets[name].resistors > 0)
        print(f"  {label}: {capacitance:.3f} pF, {wired} with resistors, pins "
              + ", ".join(f"{'3+' if pins == 3 else pins}: {count}" for pins, count in sorted(by_pins.items())))
        for name in sorted(names, key=lambda name: -nets[name].total)[:args.list]:
            print(f"    {name:60s} {nets[name].total * 1e3:9.3f} fF  pins {nets[name].pins}")

    # Common nets by class
    rows = [(flow[name].total, reference[name].total) for name in common]
    classes = collections.defaultdict(list)
    for name in common:
        net_flow, net_reference = flow[name], reference[name]
        pair = (net_flow.total, net_reference.total)
        classes["all"].append(pair)
        fanout = net_reference.pins
        classes["pins 2" if fanout <= 2 else "pins 3-5" if fanout <= 5 else "pins 6+"].append(pair)
        capacitance = net_reference.total * 1e3
        band = ("ref < 0.5 fF" if capacitance < 0.5 else "ref 0.5-2 fF" if capacitance < 2
                else "ref 2-10 fF" if capacitance < 10 else "ref >= 10 fF")
        classes[band].append(pair)
        if re.search(r"clk|clock|cts", name, re.IGNORECASE):
            classes["clock"].append(pair)
    order = ["all", "pins 2", "pins 3-5", "pins 6+", "ref < 0.5 fF", "ref 0.5-2 fF",
             "ref 2-10 fF", "ref >= 10 fF", "clock"]
    ratio_table("Total capacitance of common nets, flow over reference", [(key, classes[key]) for key in order])
    ratio_table("Ground part", [("all", [(flow[name].ground, reference[name].ground) for name in common])])
    ratio_table("Coupling part", [("all", [(flow[name].coupling, reference[name].coupling) for name in common
                                           if reference[name].coupling > 0])])
    ratio_table("Resistance (sum of resistors)",
                [("all", [(flow[name].resistance, reference[name].resistance) for name in common
                          if reference[name].resistance > 0])], unit="ohm")

    # Structure
    def mean(values):
        values = list(values)
        return sum(values) / len(values) if values else float("nan")
    print("\nStructure of common nets (mean per net)")
    for label, nets in (("flow", flow), ("reference", reference)):
        print(f"  {label:10s} nodes {mean(nets[name].nodes for name in common):6.2f}  "
              f"resistors {mean(nets[name].resistors for name in common):6.2f}  "
              f"couplings {mean(len(nets[name].neighbours) for name in common):6.2f}  "
              f"ground at pins {sum(nets[name].pin_ground for name in common):7.3f} pF")

    if args.def_file:
        layer_fit(flow, reference, read_def_wires(args.def_file), common)

    ratios = sorted(((flow[name].total / reference[name].total, name) for name in common
                     if reference[name].total > 0))
    print(f"\nLowest ratios")
    for ratio, name in ratios[:args.list]:
        print(f"  {ratio:7.3f} {name:60s} flow {flow[name].total * 1e3:8.3f} fF ref {reference[name].total * 1e3:8.3f} fF")
    print(f"Highest ratios")
    for ratio, name in ratios[-args.list:]:
        print(f"  {ratio:7.3f} {name:60s} flow {flow[name].total * 1e3:8.3f} fF ref {reference[name].total * 1e3:8.3f} fF")

    # Verdict
    median = statistics.median(ratio for ratio, _ in ratios)
    total_error = flow_total / reference_total - 1
    print(f"\ntotal ratio {flow_total / reference_total:.4f} ({total_error * 100:+.1f} %), "
          f"median per-net ratio {median:.4f} ({(median - 1) * 100:+.1f} %)")
    ok = abs(total_error) <= args.total_tolerance and abs(median - 1) <= args.median_tolerance
    print("match" if ok else "no match")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
