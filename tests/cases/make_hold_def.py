# ----------------------------------------------------------------------------
# make_hold_def.py    A DEF with release 1.0's hold strings
# ----------------------------------------------------------------------------

import argparse

FLOP   = "SDFHx1_ASAP7_75t_L"
HOLD   = "HB1xp67_ASAP7_75t_R"
LOGIC  = "INVx1_ASAP7_75t_R"
MEMORY = "fakeram7_64x256"

# Strings and cells of release 1.0 by first sink ("Run 9: hold-repair cells
# of release 1.0", section 2)
RELEASE_1_0 = [
    ("SI", 10242, 14438),
    ("D", 1623, 2091),
    ("addr_in", 13, 13),
    ("ce_in", 12, 12),
    ("wd_in", 302, 341),
    ("logic", 527, 558),
]

BUS_WIDTH = {"addr_in": 6, "ce_in": 1, "wd_in": 256}


def lengths(strings, cells):
    """Cells in each string, one more in the first strings until the count is met."""
    return [1 + (cells - strings) // strings + (1 if index < (cells - strings) % strings else 0)
            for index in range(strings)]


def main():
    parser = argparse.ArgumentParser(description="Write a DEF whose hold strings have release 1.0's counts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    components = []
    nets = []
    ports = []
    flops = 0
    holds = 0
    memories = {}

    def flop():
        nonlocal flops
        flops += 1
        name = "u_flop_%d" % flops
        components.append((name, FLOP))
        return name

    def string(driver, sink, length):
        nonlocal holds
        source = driver
        for _ in range(length):
            holds += 1
            name = "hold%d" % holds
            components.append((name, HOLD))
            nets.append(("net_%s" % name, [source, (name, "A")]))
            source = (name, "Y")
        nets.append(("net_%s_out" % source[0], [source, sink]))

    for kind, strings, cells in RELEASE_1_0:
        for index, length in enumerate(lengths(strings, cells)):
            if kind in ("SI", "D"):
                string((flop(), "QN"), (flop(), kind), length)
            elif kind == "logic":
                inverter = "u_logic_%d" % index
                components.append((inverter, LOGIC))
                string((flop(), "QN"), (inverter, "A"), length)
            else:
                memory, bit = divmod(index, BUS_WIDTH[kind])
                name = "u_memory_%s_%d" % (kind, memory)
                if name not in memories:
                    memories[name] = True
                    components.append((name, MEMORY))
                port = "%s_port[%d]" % (kind, index)
                ports.append(port)
                pin = kind if BUS_WIDTH[kind] == 1 else "%s[%d]" % (kind, bit)
                string(("PIN", port), (name, pin), length)

    with open(arguments.out, "w") as handle:
        handle.write("# Written by tests/cases/make_hold_def.py: hold strings of release 1.0, unplaced\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN hold_cells_bad ;\n")
        handle.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n")
        handle.write("COMPONENTS %d ;\n" % len(components))
        for name, master in components:
            handle.write("    - %s %s + UNPLACED ;\n" % (name, master))
        handle.write("END COMPONENTS\n")
        handle.write("PINS %d ;\n" % len(ports))
        for port in ports:
            handle.write("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;\n" % (port, port))
        handle.write("END PINS\n")
        handle.write("NETS %d ;\n" % len(nets))
        for name, connections in nets:
            pins = " ".join("( %s %s )" % connection for connection in connections)
            handle.write("    - %s %s + USE SIGNAL ;\n" % (name, pins))
        handle.write("END NETS\nEND DESIGN\n")
    print("make_hold_def: %s with %d hold cells, %d flops" % (arguments.out, holds, flops))


if __name__ == "__main__":
    main()
