# ----------------------------------------------------------------------------
# check_vt_share.py    Share of SLVT cells against its limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FLAVOURS      = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE         = re.compile(r"^spare_")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL  = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
KEYWORDS      = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class ParseError(Exception):
    pass


def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            component = DEF_COMPONENT.match(line)
            if component:
                masters.append((component.group(1), component.group(2)))
        else:
            raise ParseError("no complete COMPONENTS section")
    if len(masters) != declared:
        raise ParseError("COMPONENTS declares %d, %d found" % (declared, len(masters)))
    return masters


def masters_from_verilog(path):
    masters = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\s", line):
                modules += 1
                continue
            cell = VERILOG_CELL.match(line)
            if cell and cell.group(1) not in KEYWORDS:
                masters.append((cell.group(2).lstrip("\\"), cell.group(1)))
    if modules != 1:
        raise ParseError("%d modules, a flat netlist has one" % modules)
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a DEF or flat netlist")
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit, percent")
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".def"):
            masters = masters_from_def(arguments.design)
        else:
            masters = masters_from_verilog(arguments.design)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print("check_vt_share: cannot parse %s: %s" % (arguments.design, error))
        sys.exit(2)

    # Macros count as instances of no flavour. The share is judged without
    # the spare cells, which are RVT and would dilute it.
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    macros = 0
    spares = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, master in masters:
        if PHYSICAL_CELL.match(master):
            continue
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1])
        if SPARE.match(name):
            if not flavour:
                print("check_vt_share: spare %s is a %s, not a standard cell" % (name, master))
                sys.exit(2)
            spares[flavour] += 1
        elif flavour:
            counts[flavour] += 1
        else:
            macros += 1
    total = sum(counts.values()) + macros
    if total == 0:
        print("check_vt_share: no instances in %s" % arguments.design)
        sys.exit(2)

    share = 100.0 * counts["SLVT"] / total
    with_spares = sum(spares.values()) + total
    share_with_spares = 100.0 * (counts["SLVT"] + spares["SLVT"]) / with_spares
    print("check_vt_share: %s" % arguments.design)
    for flavour, count in counts.items():
        print("  %-6s %8d  %5.1f%%" % (flavour, count, 100.0 * count / total))
    print("  %-6s %8d  %5.1f%%" % ("macro", macros, 100.0 * macros / total))
    print("  %-6s %8d  (spares excluded)" % ("total", total))
    print("  %-6s %8d  (SLVT share with them %.2f%%)" % ("spares", sum(spares.values()), share_with_spares))
    if share > arguments.limit:
        print("check_vt_share: SLVT share %.1f%% over the limit of %.1f%%" % (share, arguments.limit))
        sys.exit(1)
    print("check_vt_share: SLVT share %.1f%% without spares, limit %.1f%%" % (share, arguments.limit))


if __name__ == "__main__":
    main()
