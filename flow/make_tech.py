# ----------------------------------------------------------------------------
# make_tech.py    Seven-layer ASAP7 technology from the installed kit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

REMOVED = ("M8", "M9", "V7", "V8")
NAMED   = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

# V9 and Pad sit on M9 and every via to them starts there, so with M9 gone
# they are unreachable; the router also refuses a cut layer without vias.
# They leave the technology LEF only: no GDS layer or deck changes.
ORPHANED  = ("V9", "Pad")
NAMED_LEF = re.compile(r"\b(" + "|".join(REMOVED + ORPHANED) + r")\b")

TECH_LEF  = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
RAM_LEFS  = ["fakeram7_64x28.lef",
             "fakeram7_64x21.lef",
             "fakeram7_64x256.lef"]
OUT_LEF   = "asap7_tech_7layer.lef"


# ----------------------------------------------------------------------------
# Common functions
# ----------------------------------------------------------------------------

def fail(message):
    print("make_tech: " + message, file=sys.stderr)
    sys.exit(1)


def write_if_changed(path, text):
    # Keep the date of an unchanged file, so that nothing downstream reruns.
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def copy_if_changed(source, path):
    with open(source) as handle:
        return write_if_changed(path, handle.read())


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def strip_lef(text):
    # A block runs from LAYER/VIA/VIARULE NAME to END NAME; drop each that
    # names a removed layer anywhere, its own name included.
    start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
    lines = text.splitlines(keepends=True)
    kept = []
    dropped = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = start.match(line)
        if match and not line.rstrip().endswith(";"):
            name = match.group(2)
            end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            stop = index + 1
            while stop < len(lines) and not end.match(lines[stop]):
                stop += 1
            if stop == len(lines):
                fail("no END for %s %s" % (match.group(1), name))
            block = lines[index:stop + 1]
            if any(NAMED_LEF.search(text_line.split("#")[0]) for text_line in block):
                dropped.append("%s %s" % (match.group(1), name))
            else:
                kept.extend(block)
            index = stop + 1
            continue
        if NAMED_LEF.search(line.split("#")[0]):
            dropped.append("line: " + line.strip())
        else:
            kept.append(line)
        index += 1
    result = "".join(kept)
    for number, line in enumerate(result.splitlines(), 1):
        if NAMED_LEF.search(line.split("#")[0]):
            fail("technology LEF still names a removed layer, line %d: %s" % (number, line.strip()))
    return result, dropped


# ----------------------------------------------------------------------------
# KLayout technology and layer properties
# ----------------------------------------------------------------------------

def removed_layer_numbers(lyt_text):
    # GDS layer numbers of the removed layers, from the kit's own layer map.
    numbers = set()
    for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", lyt_text):
        if name.split(".")[0] in REMOVED:
            numbers.add(int(layer))
    if len(numbers) != len(REMOVED):
        fail("kit layer map gives %s for %s" % (sorted(numbers), ", ".join(REMOVED)))
    return numbers


def strip_lyt(text, lef_paths, base_path):
    def keep_entry(match):
        return "" if match.group(1).split(".")[0] in REMOVED else match.group(0)

    # Layer map entries, with the separator that follows each
    text = re.sub(r"'([\w.]+)\s*:\s*\d+/\d+';?", keep_entry, text)
    text = text.replace(";')", "')")

    # Connectivity and symbols naming a removed layer
    text = "".join(line for line in text.splitlines(keepends=True)
                   if not (re.search(r"<(connection|symbols)>", line) and NAMED.search(line)))

    # LEF files and base path, absolute: relative ones count from the DEF's folder
    lef_entries = "".join("<lef-files>%s</lef-files>" % path for path in lef_paths)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda _: lef_entries, text, count=1)
    if count != 1:
        fail("kit .lyt has no <lef-files> entry")
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path>%s</base-path>" % base_path, text)
    text = re.sub(r"<original-base-path>.*?</original-base-path>",
                  "<original-base-path>%s</original-base-path>" % base_path, text)
    return text


def strip_lyp(text, numbers):
    def keep_block(match):
        block = match.group(0)
        source = re.search(r"<source>(\d+)/\d+", block)
        if source and int(source.group(1)) in numbers:
            return ""
        name = re.search(r"<name>(.*?)</name>", block)
        if name and NAMED.search(name.group(1)):
            return ""
        return block

    return re.sub(r"[ \t]*<properties>.*?</properties>\n", keep_block, text, flags=re.S)


def check_clean(path, numbers):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".lyt") or path.endswith(".lyp"):
        for number in numbers:
            if re.search(r"(?<![\d.])%d/\d+" % number, text):
                fail("%s still holds GDS layer %d" % (path, number))
        for line in text.splitlines():
            if re.search(r"<(connection|symbols|name)>", line) and NAMED.search(line):
                fail("%s still names a removed layer: %s" % (path, line.strip()))
        if "'M8" in text or "'M9" in text or "'V7" in text or "'V8" in text:
            fail("%s still maps a removed layer" % path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the seven-layer ASAP7 technology")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()

    platform = arguments.platform
    output = os.path.abspath(arguments.out)
    if not os.path.isdir(platform):
        fail("no ASAP7 platform at '%s'" % platform)
    os.makedirs(output, exist_ok=True)

    # Technology LEF
    with open(os.path.join(platform, "lef", TECH_LEF)) as handle:
        lef_text, dropped = strip_lef(handle.read())
    write_if_changed(os.path.join(output, OUT_LEF), lef_text)
    print("make_tech: %s without %s" % (OUT_LEF, ", ".join(dropped)))

    # Cell and memory LEFs, unchanged
    lef_paths = [os.path.join(output, OUT_LEF)]
    for name in CELL_LEFS + RAM_LEFS:
        source = os.path.join(platform, "lef", name)
        with open(source) as handle:
            if NAMED.search(handle.read()):
                fail("%s names a removed layer" % source)
        copy_if_changed(source, os.path.join(output, name))
        lef_paths.append(os.path.join(output, name))

    # KLayout technology and layer properties
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        lyt_text = handle.read()
    numbers = removed_layer_numbers(lyt_text)
    write_if_changed(os.path.join(output, "asap7.lyt"), strip_lyt(lyt_text, lef_paths, output))
    with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
        write_if_changed(os.path.join(output, "asap7.lyp"), strip_lyp(handle.read(), numbers))

    for name in ("asap7.lyt", "asap7.lyp"):
        check_clean(os.path.join(output, name), numbers)
    print("make_tech: %s written (GDS layers %s removed)" % (output, sorted(numbers)))


if __name__ == "__main__":
    main()
