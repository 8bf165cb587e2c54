# ----------------------------------------------------------------------------
# prepare_scan.py    Cell models and netlist copy for the shift test
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

PHYSICAL_CELL  = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE       = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
EMPTY_INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(\s*\)\s*;\s*$")
KEYWORDS       = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Flop outputs change this long after the clock edge (ns).  The clock tree is
# zero-delay in the simulation, so without it a flop deeper in the tree would
# take its neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = "0.05"


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def copy_netlist(source, target):
    """Copy the netlist without fill and tap cells; return the masters used."""
    masters = set()
    dropped = 0
    with open(source) as netlist, open(target, "w") as copy:
        copy.write("`timescale 1ns/1ps\n")
        for line in netlist:
            empty = EMPTY_INSTANCE.match(line)
            if empty and PHYSICAL_CELL.match(empty.group(1)):
                dropped += 1
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                masters.add(instance.group(1))
            copy.write(line)
    masters.discard("macro_op_cache")
    return masters, dropped


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise ModelError("unbalanced braces in Liberty")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def subgroups(body, kind):
    """(name, body) of each group of a kind directly or deeper inside body."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind, body):
        end = group_end(body, match.start())
        found.append((match.group(1).strip('"'), body[match.end():end - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_cells(library_files, wanted):
    cells = {}
    for path in library_files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, match.start())
            cells[name] = text[match.end():end - 1]
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def verilog_function(function, pins):
    """Liberty function to a Verilog expression; a blank between operands is AND."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ModelError("cannot read function '%s'" % function)
        tokens.append(match.group(1))
        position = match.end()

    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            # Postfix complement applies to the operand just written
            operand = output.pop()
            if operand == ")":
                depth = 0
                group = [operand]
                while True:
                    item = output.pop()
                    group.insert(0, item)
                    depth += item.count(")") - item.count("(")
                    if item == "(" and depth == 0:
                        break
                output.append("~" + "".join(group))
            else:
                output.append("~" + operand)
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif token in "^()":
            output.append(token)
        else:
            if token not in pins:
                raise ModelError("function '%s' names unknown pin %s" % (function, token))
            output.append(token)
        previous = token
    return " ".join(output)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def cell_model(name, body):
    pins = {}
    for pin_name, pin_body in subgroups(body, "pin"):
        pins[pin_name] = pin_body
    inputs  = sorted(pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "input")
    outputs = sorted(pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "output")
    ports   = outputs + inputs
    lines   = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin in outputs:
        lines.append("  output %s;" % pin)
    for pin in inputs:
        lines.append("  input  %s;" % pin)

    flops    = subgroups(body, "ff")
    latches  = subgroups(body, "latch")
    gating   = attribute(body, "clock_gating_integrated_cell")
    known    = set(inputs)

    if gating is not None:
        if not gating.startswith("latch_posedge"):
            raise ModelError("%s: clock gate style %s" % (name, gating))
        role = {}
        for pin, pin_body in pins.items():
            for kind in ("clock", "enable", "test", "out"):
                if attribute(pin_body, "clock_gate_%s_pin" % kind) == "true":
                    role[kind] = pin
        if not {"clock", "enable", "out"} <= set(role):
            raise ModelError("%s: clock gate pins not found" % name)
        enable = role["enable"] + (" | " + role["test"] if "test" in role else "")
        lines += [
            "  reg enable_latched;",
            "  always @* if (!%s) enable_latched = %s;" % (role["clock"], enable),
            "  assign %s = %s & enable_latched;" % (role["out"], role["clock"]),
        ]
    elif latches:
        raise ModelError("%s: latches are not modelled" % name)
    elif flops:
        if len(flops) != 1:
            raise ModelError("%s: %d ff groups" % (name, len(flops)))
        state_names, flop_body = flops[0]
        state, state_bar = [item.strip() for item in state_names.split(",")]
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if clock is None or next_state is None:
            raise ModelError("%s: ff group without clocked_on or next_state" % name)
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            raise ModelError("%s: flops with clear or preset are not modelled" % name)
        lines += [
            "  reg %s;" % state,
            "  always @(posedge %s) %s <= #%s %s;" % (verilog_function(clock, known), state,
                                                     CLOCK_TO_OUTPUT, verilog_function(next_state, known)),
            "  wire %s = ~%s;" % (state_bar, state),
        ]
        known |= {state, state_bar}

    if gating is None:
        for pin in outputs:
            function = attribute(pins[pin], "function")
            if function is None:
                raise ModelError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog_function(function, known)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="cell models and netlist copy for the shift test")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-models", required=True, help="folder of the SRAM models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist_copy = os.path.join(arguments.out, "netlist.v")
    masters, dropped = copy_netlist(arguments.netlist, netlist_copy)

    macros = {}
    for path in glob.glob(os.path.join(arguments.macro_models, "*.sv")) + glob.glob(os.path.join(arguments.macro_models, "*.v")):
        with open(path) as model:
            for module in re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", model.read(), re.M):
                macros[module] = path
    standard = {master for master in masters if master not in macros}

    libraries = sorted(glob.glob(os.path.join(arguments.liberty_dir, "*_TT_*.lib*")))
    libraries = [path for path in libraries if not re.search(r"_SRAM_|FAKE", os.path.basename(path))]
    if not libraries:
        raise ModelError("no Liberty files in %s" % arguments.liberty_dir)
    cells = read_cells(libraries, standard)
    missing = sorted(standard - set(cells))
    if missing:
        raise ModelError("no Liberty cell for %s" % ", ".join(missing[:10]))

    with open(os.path.join(arguments.out, "cells.v"), "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            models.write(cell_model(name, cells[name]))

    used_macros = sorted({macros[master] for master in masters if master in macros})
    with open(os.path.join(arguments.out, "files.f"), "w") as file_list:
        for path in [os.path.join(arguments.out, "cells.v")] + used_macros + [netlist_copy]:
            file_list.write(os.path.abspath(path) + "\n")
    print("prepare: %d cell models, %d macro models, %d fill and tap cells left out"
          % (len(cells), len(used_macros), dropped))


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        print("prepare: %s" % error, file=sys.stderr)
        sys.exit(2)
