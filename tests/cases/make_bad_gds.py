# ----------------------------------------------------------------------------
# make_bad_gds.py    A GDS with one shape on M8, for the layer check
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from check_layers import kit_layer_numbers


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with one box on the kit's M8 layer")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    numbers = {name: number for number, name in kit_layer_numbers(arguments.platform).items()}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_layers")
    metal8 = layout.layer(numbers["M8"], 0)
    top.shapes(metal8).insert(db.Box(0, 0, 1000, 1000))
    layout.write(arguments.out)
    print("make_bad_gds: %s with one box on layer %d/0 (M8)" % (arguments.out, numbers["M8"]))


if __name__ == "__main__":
    main()
