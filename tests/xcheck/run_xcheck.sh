#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xcheck.sh    Four-state reset runs of the bench on one RTL folder
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "xcheck: no RTL folder ${1:-}"; exit 1; }
out=${2:-$root/build/xcheck}
runs=("+test=core_reset" "+test=fabric_reset")
period_ns=0.909

# The simulator command and its thread options come from the tool include,
# through make.
simulator=${SIM:-}
thread_flags=${SIM_THREAD_FLAGS:-}
[ -n "$simulator" ] || { echo "xcheck: SIM is not set; run through make xcheck"; exit 1; }
mkdir -p "$out" || { echo "xcheck: cannot make $out"; exit 1; }
cd "$root" || exit 1

# ----------------------------------------------------------------------------
# File list with the RTL folder given
# ----------------------------------------------------------------------------

sed -e "s#^-y rtl\$#-y $rtl#" -e "s#^rtl/#$rtl/#" tb/bench.f > "$out/bench.f"
grep -q -- "-y $rtl\$" "$out/bench.f" || { echo "xcheck: tb/bench.f no longer names the RTL folder as -y rtl"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Exit 1 when a run ends in BENCH FAIL, 2 when a run ends without a verdict
# (a build error or a crash), so that the failing case cannot pass on a run
# that never started.
status=0
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | sed 's/^+//; s/=/_/g').log
  # shellcheck disable=SC2086
  $simulator -f "$out/bench.f" --top macro_op_cache_tb $thread_flags $run +period_ns=$period_ns > "$log" 2>&1
  exit_code=$?
  last=$(grep -v '^$' "$log" | tail -n 1)
  if [ $exit_code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "xcheck: $run BENCH PASS"
  elif grep -q "BENCH FAIL" "$log"; then
    echo "xcheck: $run BENCH FAIL, log $log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/  /'
    [ $status -eq 2 ] || status=1
  else
    echo "xcheck: $run ended without a verdict (exit $exit_code, last line: $last), log $log"
    status=2
  fi
done
exit $status
