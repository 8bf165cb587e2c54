# ----------------------------------------------------------------------------
# merge_gds.py    GDS from the final DEF and the cells' GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print("merge_gds: " + message, file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF with the cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cell libraries")
    parser.add_argument("--black-box", default="", help="masters with no GDS, left as the empty cells that the DEF reader makes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Masters that the DEF places
    with open(arguments.def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS in " + arguments.def_file)
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))

    # DEF with the technology's LEF/DEF reader settings
    technology = db.Technology()
    technology.load(arguments.lyt)
    layout = db.Layout()
    layout.read(arguments.def_file, technology.load_layout_options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("the DEF gives %d top cells" % len(tops))
    top = tops[0]

    library = db.Layout()
    for path in arguments.gds:
        library.read(path)

    # Each placed cell takes its layout from the libraries
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    missing = []
    replaced = 0
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            fail("the DEF reader made no cell for master %s" % name)
        source = library.cell(name)
        if source is None:
            if black_box and black_box.fullmatch(name):
                continue
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        fail("no GDS for %d masters: %s" % (len(missing), ", ".join(missing[:10])))

    layout.write(arguments.out)
    print("merge_gds: %s, top cell %s, %d masters from GDS" % (arguments.out, top.name, replaced))


if __name__ == "__main__":
    main()
