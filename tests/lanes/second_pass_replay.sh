#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# second_pass_replay.sh    Lane runs must fail with the old replay
# ----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
patch_file=$root/tests/cases/second_pass_replay.patch
work=$root/build/lanes/second_pass_replay

# ----------------------------------------------------------------------------
# Copy of the RTL with the replay after a second crack pass
# ----------------------------------------------------------------------------

rm -rf "$work" && mkdir -p "$work" && cp -r "$root/rtl" "$work/rtl" || { echo "second_pass_replay: cannot copy the RTL"; exit 1; }
if ! patch -s -p2 -d "$work/rtl" < "$patch_file"; then
  echo "second_pass_replay: $patch_file no longer applies to rtl/"
  exit 1
fi
echo "second_pass_replay: replay after a second crack pass restored in a copy of the RTL"

# ----------------------------------------------------------------------------
# Lane runs on the copy, four lanes
# ----------------------------------------------------------------------------

status=0
"$root/tests/lanes/run_lanes.sh" "$work/rtl" "$work/logs" 4 crack_passes || status=$?
case $status in
  0) echo "second_pass_replay: the lane runs passed with the replay after a second pass"
     exit 1 ;;
  1) if grep -q "above eight cycles" "$work/logs/lanes_4_crack_passes.log"; then
       echo "second_pass_replay: the lane runs failed on hit latency, as they must"
     else
       echo "second_pass_replay: the lane runs failed, but not on the eight-cycle bound"
       exit 1
     fi ;;
  *) echo "second_pass_replay: a lane run ended without a verdict"
     exit 1 ;;
esac
