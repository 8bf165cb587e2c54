# ----------------------------------------------------------------------------
# check_layers.py    No M8, M9, V7 or V8 in LEF, DEF or GDS
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

REMOVED  = ("M8", "M9", "V7", "V8")
NAMED    = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")
SHOWN    = 10
TECH_LEF = "asap7_tech_1x_201209.lef"


def cannot_run(message):
    # Exit 2, not 1: a check that can't run is no finding, but still no pass.
    print("check_layers: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ----------------------------------------------------------------------------
# Names and numbers from the kit
# ----------------------------------------------------------------------------

def kit_via_names(platform):
    # Vias and via rules of the kit's technology that pass through a removed layer
    path = os.path.join(platform, "lef", TECH_LEF)
    if not os.path.isfile(path):
        cannot_run("no technology LEF at " + path)
    names = set()
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0]
            match = re.match(r"\s*(VIA|VIARULE)\s+(\S+)", text)
            if match and not text.rstrip().endswith(";"):
                current = match.group(2)
            elif current and re.match(r"\s*END\s+" + re.escape(current) + r"\s*$", text):
                current = None
            elif current and NAMED.search(text):
                names.add(current)
    return names


def kit_layer_numbers(platform):
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(path):
        cannot_run("no KLayout technology at " + path)
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text):
        base = name.split(".")[0]
        if base in REMOVED:
            numbers[int(layer)] = base
    if set(numbers.values()) != set(REMOVED):
        cannot_run("kit layer map lacks some of " + ", ".join(REMOVED))
    return numbers


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def check_text(path, via_names):
    # Whole tokens only, so that a net or instance name holding 'M8' is no finding.
    findings = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0]
            for token in re.split(r"[\s;()]+", text):
                if token in REMOVED:
                    findings.append("line %d: layer %s: %s" % (number, token, line.strip()[:120]))
                    break
                if token in via_names:
                    findings.append("line %d: via %s through a removed layer: %s"
                                    % (number, token, line.strip()[:120]))
                    break
    return findings


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(path, numbers):
    try:
        import klayout.db as db
    except ImportError:
        cannot_run("no klayout module in " + sys.executable + " (run it with $PYTHON_EXE)")
    layout = db.Layout()
    layout.read(path)
    findings = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
        if count:
            findings.append("GDS layer %d/%d (%s): %d shapes"
                            % (info.layer, info.datatype, numbers[info.layer], count))
    return findings


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail on any M8, M9, V7 or V8 in LEF, DEF or GDS")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    via_names = kit_via_names(arguments.platform)
    numbers = kit_layer_numbers(arguments.platform)

    failed = False
    for path in arguments.files:
        if not os.path.isfile(path):
            cannot_run("no file " + path)
        kind = re.sub(r"\.gz$", "", path.lower()).rsplit(".", 1)[-1]
        if kind in ("lef", "def"):
            findings = check_text(path, via_names)
        elif kind in ("gds", "gds2", "gdsii", "oas"):
            findings = check_gds(path, numbers)
        else:
            cannot_run("unknown file type " + path)
        if findings:
            failed = True
            print("check_layers: FAIL %s: %d findings" % (path, len(findings)))
            for finding in findings[:SHOWN]:
                print("    " + finding)
            if len(findings) > SHOWN:
                print("    ... %d more" % (len(findings) - SHOWN))
        else:
            print("check_layers: ok   %s" % path)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
