#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_except.py    Removed-cell list of the ECO's frozen table
# ----------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# removed cells, written by scripts/eco_except.py from the import stage's list"
END = "# end of removed cells"


def block(names):
    lines = [BEGIN]
    row = ""
    for name in names:
        item = '"%s", ' % name
        if row and len(row) + len(item) > 96:
            lines.append("  " + row.rstrip())
            row = ""
        row += item
    if row:
        lines.append("  " + row.rstrip())
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare or write the removed cells under [frozen] except")
    parser.add_argument("--removed", required=True, help="list of removed cells, one a line")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the list instead of comparing")
    arguments = parser.parse_args()

    with open(arguments.removed) as handle:
        removed = sorted(set(handle.read().split()))
    with open(arguments.toml) as handle:
        text = handle.read()
    match = re.search(re.escape(BEGIN) + r"\n(.*?)" + re.escape(END), text, re.S)
    if not match:
        sys.exit("eco except: no removed-cell list in %s" % arguments.toml)
    listed = sorted(set(re.findall(r'"([^"]+)"', match.group(1))))

    if arguments.write:
        text = text[:match.start()] + block(removed) + text[match.end():]
        with open(arguments.toml, "w") as handle:
            handle.write(text)
        print("eco except: %d removed cells written to %s" % (len(removed), arguments.toml))
        return

    missing = [name for name in removed if name not in listed]
    extra = [name for name in listed if name not in removed]
    for name in missing:
        print("eco except: removed but not listed: %s" % name)
    for name in extra:
        print("eco except: listed but not removed: %s" % name)
    if missing or extra:
        print("eco except: FAIL, %d missing and %d extra against %d removed" % (len(missing), len(extra), len(removed)))
        sys.exit(1)
    print("eco except: pass, %d removed cells listed" % len(removed))


if __name__ == "__main__":
    main()
