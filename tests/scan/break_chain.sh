#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# break_chain.sh    Shift test must fail on a cut chain
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
netlist=${1:-$root/build/layout/7_finish.v}
stitch_log=${2:-$root/build/layout/3_cts.log}
python=${PYTHON:-python3}
broken=$root/build/dft/broken/7_finish_broken.v

[ -f "$netlist" ] || { echo "break_chain: no netlist $netlist"; exit 1; }
mkdir -p "$(dirname "$broken")"

# ----------------------------------------------------------------------------
# Cut one link
# ----------------------------------------------------------------------------

# The first scan flop whose scan input hangs straight on another scan flop's
# output takes that flop's scan input instead, so its chain loses one flop.
"$python" - "$netlist" "$broken" <<'EOF' || { echo "break_chain: no link cut"; exit 1; }
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
instance = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);", re.M)
pin      = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

flops = []
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    flops.append((match, pins))
driver = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

for match, pins in flops:
    if pins.get("SI") in driver:
        previous, previous_pins = driver[pins["SI"]]
        body = match.group(0).replace(".SI(%s)" % pins["SI"], ".SI(%s)" % previous_pins["SI"])
        text = text[:match.start()] + body + text[match.end():]
        open(target, "w").write(text)
        print("break_chain: %s SI moved from %s to %s, past %s"
              % (match.group(2), pins["SI"], previous_pins["SI"], previous.group(2)))
        sys.exit(0)
sys.exit(1)
EOF

# ----------------------------------------------------------------------------
# Shift test on the cut copy
# ----------------------------------------------------------------------------

status=0
"$root/tests/scan/run_scan.sh" "$broken" "$stitch_log" || status=$?
if [ $status -eq 0 ]; then
  echo "break_chain: shift test passed on a cut chain"
  exit 1
fi
echo "break_chain: shift test failed on the cut chain, as it must"
