#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lanes.sh    Bench runs with the design built below eight lanes
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "lanes: no RTL folder ${1:-}"; exit 2; }
out=${2:-$root/build/lanes}
lanes_list=${3:-4 5 6 7}
tests=${4:-crack_passes mispredict}
period_ns=0.909

# The simulator command and its thread options come from the tool include,
# through make.
simulator=${SIM:-}
thread_flags=${SIM_THREAD_FLAGS:-}
[ -n "$simulator" ] || { echo "lanes: SIM is not set; run through make bench-lanes"; exit 2; }
mkdir -p "$out" || { echo "lanes: cannot make $out"; exit 2; }
cd "$root" || exit 2

# ----------------------------------------------------------------------------
# Copy of the RTL and file list for one LANES value
# ----------------------------------------------------------------------------

# The bench instantiates the design with its default parameters, so each
# value is set as the default in a copy of the top module.
prepare() {
  local lanes=$1
  local copy=$out/rtl_lanes_$lanes
  rm -rf "$copy" && cp -r "$rtl" "$copy" || { echo "lanes: cannot copy $rtl"; return 1; }
  sed -i "s/^\( *parameter int LANES *= *\)8\b/\1$lanes/" "$copy/macro_op_cache.sv"
  if [ "$(grep -c "^ *parameter int LANES *= *$lanes\b" "$copy/macro_op_cache.sv")" -ne 1 ]; then
    echo "lanes: no single 'parameter int LANES = 8' in $rtl/macro_op_cache.sv"
    return 1
  fi
  sed -e "s#^-y rtl\$#-y $copy#" -e "s#^rtl/#$copy/#" tb/bench.f > "$out/bench_lanes_$lanes.f"
  grep -q -- "-y $copy\$" "$out/bench_lanes_$lanes.f" || { echo "lanes: tb/bench.f no longer names the RTL folder as -y rtl"; return 1; }
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Exit 1 when a run ends in BENCH FAIL, 2 when a run ends without a verdict
# (a build error or a crash), so that the failing case cannot pass on a run
# that never started.
status=0
for lanes in $lanes_list; do
  prepare "$lanes" || exit 2
  for test in $tests; do
    log=$out/lanes_${lanes}_${test}.log
    # shellcheck disable=SC2086
    $simulator -f "$out/bench_lanes_$lanes.f" --top macro_op_cache_tb $thread_flags \
      +test="$test" +lanes="$lanes" +period_ns=$period_ns > "$log" 2>&1
    exit_code=$?
    last=$(grep -v '^$' "$log" | tail -n 1)
    if ! grep -q "^run $test, .*, clk period" "$log"; then
      echo "lanes: LANES=$lanes $test did not start (exit $exit_code, last line: $last), log $log"
      status=2
    elif [ $exit_code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "lanes: LANES=$lanes $test BENCH PASS, $(grep -m 1 'latency checks' "$log" | sed 's/^summary: //')"
    elif grep -q "BENCH FAIL" "$log"; then
      echo "lanes: LANES=$lanes $test BENCH FAIL, log $log"
      grep -m 5 '^ERROR' "$log" | sed 's/^/  /'
      [ $status -eq 2 ] || status=1
    else
      echo "lanes: LANES=$lanes $test ended without a verdict (exit $exit_code, last line: $last), log $log"
      status=2
    fi
  done
done
exit $status
