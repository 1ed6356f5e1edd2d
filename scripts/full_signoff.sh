#!/usr/bin/env bash
# every level from its RTL to GDS, the sign-off command on each, and the project's own checks
# each step runs even when an earlier one failed, so that one run shows every miss
set -u
cd "$(dirname "$0")/.."

# SIGNOFF_LEVELS picks the levels, so that a level can be judged again on the other's results
levels=${SIGNOFF_LEVELS:-part top}
want() {
  [[ " $levels " == *" $1 "* ]]
}

log_dir=build/full_signoff
mkdir -p "$log_dir"
summary="$log_dir/summary.txt"
echo "levels: $levels, commit $(git rev-parse --short HEAD)" >> "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log_dir/$name.log" | tail -1)

  # only a pass of the sign-off command signs a level off
  if [ -n "$verdict" ] && [[ "$verdict" != "SIGNOFF PASS"* ]]; then
    status=open
    failed=1
  fi
  printf '%-14s %-5s %5d s  %s\n' "$name" "$status" $((SECONDS - start)) "$verdict" | tee -a "$summary"
}

# partition
if want part; then
step final-part make final-part
step handoff-part make handoff-part
step signoff-part signoff run signoff/osudm_part.toml -j 8 --record
step slew-part make slew-part
step paths-part make paths-part
step scan-part make scan-part
step scan-inputs-part make scan-inputs-part
step clock-part make clock-part
step util-part make util-part
step slvt-part make slvt-part
step checks-bad make checks-bad
step scan-inputs-bad make scan-inputs-bad
fi

# top
if want top; then
step final-top make final-top
step handoff-top make handoff-top
step signoff-top signoff run signoff/osudm_top.toml -j 8 --record
step paths-top make paths-top
step scan-top make scan-top
step scan-inputs-top make scan-inputs-top
step clock-top make clock-top
step flat-timing make flat-timing
step util-top make util-top
step slvt-top make slvt-top
step ir-sum make ir-sum
fi

# both levels
step fourstate make fourstate
step fourstate-netlist make fourstate-netlist

exit $failed
