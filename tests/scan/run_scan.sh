#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan.sh    Scan shift simulation of a routed netlist
# ----------------------------------------------------------------------------

set -u -o pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
netlist=${1:-}
stitch_log=${2:-$root/build/layout/3_cts.log}
python=${PYTHON:-python3}
threads=${SCAN_THREADS:-3}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

[ -n "$netlist" ] || fail "usage: run_scan.sh NETLIST [STITCH_LOG]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
work=${SCAN_WORK:-$root/build/dft/scan_$(basename "$netlist" .v)}
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Chain lengths as stitched
# ----------------------------------------------------------------------------

lengths=()
while read -r chain length; do
  lengths[$chain]=$length
done < <(sed -n 's/^scan stitch: chain \([0-9]*\), \([0-9]*\) flops$/\1 \2/p' "$stitch_log")
[ "${#lengths[@]}" -eq 29 ] || fail "stitch log $stitch_log names ${#lengths[@]} chains, not 29"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
echo "scan: chain lengths ${lengths[*]}"

# ----------------------------------------------------------------------------
# Models and simulation
# ----------------------------------------------------------------------------

"$python" "$root/tests/scan/prepare_scan.py" --netlist "$netlist" \
  --liberty-dir "$platform_dir/lib/NLDM" --macro-models "$root/sim/models" --out "$work" \
  || fail "cell models or netlist copy not built"

# The simulator command comes from the tool include, which alone names it.
# Three worker threads keep the run, main thread included, within four cores.
simulator=${SIM:-$(cd "$root" && make -s --no-print-directory -f tools/tools.mk -f - print-simulator <<< 'print-simulator: ; @echo $(SIM)')}
sim_threads=$(cd "$root" && SIM_THREADS=$threads make -s --no-print-directory -f tools/tools.mk -f - print-threads <<< 'print-threads: ; @echo $(SIM_THREAD_FLAGS)')
[ -n "$simulator" ] || fail "no simulator command in tools/tools.mk"

start=$(date +%s)
timeout 3600 $simulator -f "$work/files.f" "$root/tests/scan/scan_shift_tb.sv" \
 --top scan_shift_tb $sim_threads "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
echo "scan: simulation exit $status after $(( $(date +%s) - start )) s, log $work/simulation.log"
grep -E '^(scan chain|SCAN )' "$work/simulation.log"

if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/simulation.log" && ! grep -q '^SCAN FAIL' "$work/simulation.log"; then
  exit 0
fi
grep -q '^SCAN FAIL' "$work/simulation.log" || tail -20 "$work/simulation.log"
echo "SCAN FAIL: $netlist"
exit 1
