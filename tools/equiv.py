# ----------------------------------------------------------------------------
# equiv.py    Equivalence of a netlist against the RTL with eqcheck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

VT_GROUPS = ["SEQ_{vt}_SS_nldm_220123.lib",
             "INVBUF_{vt}_SS_nldm_220122.lib.gz",
             "AO_{vt}_SS_nldm_211120.lib.gz",
             "OA_{vt}_SS_nldm_211120.lib.gz",
             "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
MACROS    = ["fakeram7_64x28", "fakeram7_64x21", "fakeram7_64x256"]
CLOCKS    = ["clk", "hclk"]
SCAN_OUT  = "scan_out"
PHYSICAL  = re.compile(r"^\s*(TAPCELL|FILLER|FILLERx|DECAP)\w*\s", re.M)
SPARE     = re.compile(r"^[ \t]*[A-Za-z]\w*[ \t]+spare_\w+[ \t]*\([^;]*\);[ \t]*\n", re.M)


def fail(message):
    print("equiv: " + message, file=sys.stderr)
    sys.exit(2)


def run(command, **options):
    print("equiv: " + " ".join(shlex.quote(word) for word in command), flush=True)
    return subprocess.run(command, **options).returncode


# ----------------------------------------------------------------------------
# Netlist copy without spare cells and scan outputs
# ----------------------------------------------------------------------------

# Spare cells drive nothing and have no counterpart in the RTL, so they
# leave the copy. Their tie nets stay as unread wires.
def drop_spares(text):
    text, count = SPARE.subn("", text)
    print("equiv: %d spare cells deleted from the copy" % count, flush=True)
    return text


def drop_scan_outputs(source, target):
    # The scan outputs become an internal bus: their drivers stay, unread.
    with open(source) as handle:
        text = drop_spares(handle.read())
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail("no module header in " + source)
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUT not in ports:
        fail("%s has no port %s" % (source, SCAN_OUT))
    kept = ", ".join(port for port in ports if port != SCAN_OUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + SCAN_OUT + r"\s*;",
                          lambda match: "wire%s %s;" % (match.group(1) or "", SCAN_OUT), text, count=1)
    if count != 1:
        fail("no output declaration of %s in %s" % (SCAN_OUT, source))
    with open(target, "w") as handle:
        handle.write(text)
    return sorted(set(match.group(1) for match in PHYSICAL.finditer(text)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    environment = os.environ
    top       = environment["DESIGN_TOP"]
    lanes     = environment["LANES"]
    rtl_files = environment["RTL_FILES"].split()
    lib_dir   = os.path.join(environment["PLATFORM_DIR"], "lib", "NLDM")
    threads   = environment.get("THREADS", "8")
    reference = shlex.split(environment["SYNTH_REF"])
    checker   = shlex.split(environment["EQUIV"])
    stages    = os.path.join(environment["SYNTH_DIR"], "stages")

    if not os.path.isfile(arguments.netlist):
        fail("no netlist " + arguments.netlist)
    for path in rtl_files:
        if not os.path.isfile(path):
            fail("no RTL file " + path)

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.join(os.path.realpath(environment["SYNTH_DIR"]), "equiv")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    cell_libs = [os.path.realpath(os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt)))
                 for vt in ("LVT", "RVT", "SLVT") for group in VT_GROUPS]
    macro_libs = [os.path.realpath(os.path.join(lib_dir, macro + ".lib")) for macro in MACROS]

    # Scan outputs are tied low until the chains are stitched; after that
    # they leave both sides, and the stages of synthesis no longer fit.
    with open(arguments.netlist) as handle:
        stitched = re.search(r"^\s*SDFH\w*\s", handle.read(), re.M) is not None

    # Reference from the RTL
    command = reference + ["--top", top, "-G", "LANES=" + lanes,
                           "--findings", os.path.join(inputs, "ref.findings"),
                           "-o", os.path.join(inputs, "ref.v")]
    if stitched:
        command += ["--remove-port", SCAN_OUT]
    for lib in cell_libs + macro_libs:
        command += ["--lib", lib]
    if run(command + [os.path.realpath(path) for path in rtl_files]) != 0:
        fail("the reference could not be written")

    physical = []
    if stitched:
        physical = drop_scan_outputs(arguments.netlist, os.path.join(inputs, "net.v"))
    else:
        with open(arguments.netlist) as handle, open(os.path.join(inputs, "net.v"), "w") as copy:
            copy.write(drop_spares(handle.read()))
    hints = []
    if not stitched and os.path.isdir(stages):
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Job: both clocks, so crossings and glitches go unchecked (control_rule off)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in cell_libs + macro_libs),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in CLOCKS),
        "control_rule: off",
        "constants: {scan_en: 0}",
        "budget_wall_s: 3600",
        "threads: %s" % threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append("hints: [%s]" % ", ".join("'%s'" % hint for hint in hints))
    if physical:
        job.append("ignored_cells: [%s]" % ", ".join("'%s*'" % name for name in physical))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run(checker + ["--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "refused or failed")
    print("equiv: %s (exit %d); job and report in %s" % (verdict, status, work))
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
