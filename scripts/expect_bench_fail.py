#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# expect_bench_fail.py    Bench runs that must fail, from a sign-off report
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Require named bench runs to end in BENCH FAIL")
    parser.add_argument("report", help="report.json of a sign-off run with --only design,bench")
    parser.add_argument("tests", nargs="+", help="+test= names that must fail")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            checks = json.load(handle)["checks"]
        design = checks["design"]
        items = {item["name"]: item for item in checks["bench"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        sys.exit("expect bench fail: no usable report %s (%s)" % (arguments.report, error))
    if design["status"] != "pass":
        sys.exit("expect bench fail: the design check did not pass, so the runs prove nothing")

    # A crash or a build error is no catch: only a run that ends in the
    # bench's own verdict counts.
    status = 0
    for test in arguments.tests:
        item = items.get("run/test=" + test)
        if item is None:
            print("expect bench fail: run %s is not in the report" % test)
            status = 1
        elif item["status"] == "fail" and item["text"].startswith("BENCH FAIL"):
            print("expect bench fail: %s fails as required: %s" % (test, item["text"].split("; see ")[0]))
        else:
            print("expect bench fail: %s did not fail with BENCH FAIL: %s %s" % (test, item["status"], item["text"][:160]))
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
