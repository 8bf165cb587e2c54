#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lose_reset.sh    Reset runs must fail on a register without reset
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)

# error_second_q holds the second cycle of an ERROR response and drives
# ahb_hresp without a flop between. Without its reset, hresp is unknown in
# the first hclk cycle after the power-up fabric reset, the cycle in which a
# transfer must already be served.
file=${1:-ahb_regs.sv}
register=${2:-error_second_q}
work=$root/build/xcheck/lost_${register}

# ----------------------------------------------------------------------------
# Copy of the RTL without one reset
# ----------------------------------------------------------------------------

[ -f "$root/rtl/$file" ] || { echo "lose_reset: no rtl/$file"; exit 1; }
rm -rf "$work" && mkdir -p "$work" && cp -r "$root/rtl" "$work/rtl" || { echo "lose_reset: cannot copy the RTL"; exit 1; }

# Inside each reset branch (if (rst) or if (!hresetn), up to its else), the
# assignment to the register becomes an empty statement, so the register
# keeps its value through the reset and starts unknown.
sed -i -e "/if (\(rst\|!hresetn\))/,/else/ s/^\( *\)$register *<=.*;/\1;/" "$work/rtl/$file"
changed=$(diff "$root/rtl/$file" "$work/rtl/$file" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "lose_reset: expected one reset assignment of $register in rtl/$file, changed $changed lines"
  exit 1
fi
echo "lose_reset: reset of $register removed from $file:"
diff "$root/rtl/$file" "$work/rtl/$file" | sed 's/^/  /'

# ----------------------------------------------------------------------------
# Reset runs on the copy
# ----------------------------------------------------------------------------

status=0
"$root/tests/xcheck/run_xcheck.sh" "$work/rtl" "$work/logs" || status=$?
case $status in
  0) echo "lose_reset: the reset runs passed without the reset of $register"
     exit 1 ;;
  1) echo "lose_reset: the reset runs failed without the reset of $register, as they must" ;;
  *) echo "lose_reset: a reset run ended without a verdict"
     exit 1 ;;
esac
