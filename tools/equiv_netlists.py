# ----------------------------------------------------------------------------
# equiv_netlists.py    Equivalence of two routed netlists with eqcheck
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import CLOCKS, MACROS, VT_GROUPS, drop_scan_outputs, fail, run  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);\s*$", re.S | re.M)


# ----------------------------------------------------------------------------
# Instances left out of the candidate
# ----------------------------------------------------------------------------

def drop_instances(path, prefix):
    # Whole statements only: a cell instance ends at its first ");".
    with open(path) as handle:
        text = handle.read()
    kept = []
    dropped = 0
    position = 0
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name.startswith(prefix):
            kept.append(text[position:match.start()])
            position = match.end()
            dropped += 1
    kept.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(kept))
    return dropped


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove two routed netlists equal in functional mode")
    parser.add_argument("--golden", required=True, help="netlist of the earlier release")
    parser.add_argument("--candidate", required=True, help="netlist of the new release")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--drop-prefix", default="spare_", help="candidate instances left out")
    arguments = parser.parse_args()

    environment = os.environ
    top     = environment["DESIGN_TOP"]
    lib_dir = os.path.join(environment["PLATFORM_DIR"], "lib", "NLDM")
    threads = environment.get("THREADS", "8")
    checker = environment["EQUIV"].split()

    for path in (arguments.golden, arguments.candidate):
        if not os.path.isfile(path):
            fail("no netlist " + path)

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    cell_libs = [os.path.realpath(os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt)))
                 for vt in ("LVT", "RVT", "SLVT") for group in VT_GROUPS]
    macro_libs = [os.path.realpath(os.path.join(lib_dir, macro + ".lib")) for macro in MACROS]

    # Both sides lose their scan outputs; scan_en is held low below.
    physical = set(drop_scan_outputs(arguments.golden, os.path.join(inputs, "golden.v")))
    physical |= set(drop_scan_outputs(arguments.candidate, os.path.join(inputs, "candidate.v")))
    dropped = drop_instances(os.path.join(inputs, "candidate.v"), arguments.drop_prefix)
    print("equiv_netlists: %d instances named %s* left out of the candidate" % (dropped, arguments.drop_prefix))

    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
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
    if physical:
        job.append("ignored_cells: [%s]" % ", ".join("'%s*'" % name for name in sorted(physical)))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = run(checker + ["--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "refused or failed")
    print("equiv_netlists: %s (exit %d); job and report in %s" % (verdict, status, work))
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
