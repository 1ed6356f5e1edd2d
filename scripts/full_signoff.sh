#!/usr/bin/env bash
# Every revision and level from its RTL to GDS, the sign-off command on each configuration, and the
# project's own checks. Revision A is built by the base flow; revision B is ECO 1 on A's routed partition
# and revision C is ECO 2 on B's. Each step runs even when an unrelated one failed, so that one run shows
# every miss; a step whose input failed is reported as not run, which fails the run.
#
# Three lanes run side by side once A's partition is routed: A's partition checks, A's top, and the ECOs.
# The layout stages keep their thread counts (FLOW_THREADS, ECO_THREADS), so their results repeat exactly.
set -u
cd "$(dirname "$0")/.."

# SIGNOFF_LEVELS picks what runs: part and top are revision A's levels, eco the revisions B and C, grade the
# 1.25 GHz speed grade
levels=${SIGNOFF_LEVELS:-part top eco grade}
want() {
  [[ " $levels " == *" $1 "* ]]
}

# --release applies the release bars (nothing open, no extra bench) and compares every configuration's figures
# with its record in runs/signoff.csv, which a run of its own writes (make eco1-signoff ECO_SIGNOFF_FLAGS=--record)
signoff_flags=${SIGNOFF_FLAGS:---release}
signoff_cores=${SIGNOFF_CORES:-4}
grade_flags=${GRADE_SIGNOFF_FLAGS:-$signoff_flags}

log_dir=build/full_signoff
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
# this run's steps; earlier runs' summaries stay in history.txt
summary="$log_dir/summary.txt"
: > "$summary"
echo "levels: $levels, commit $(git rev-parse --short HEAD), $(date -u '+%Y-%m-%d %H:%M') UTC" >> "$summary"

# one step: its log, and a status file that later steps of other lanes wait for
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status
  if "$@" > "$log_dir/$name.log" 2>&1; then
    status=pass
  else
    status=FAIL
  fi
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log_dir/$name.log" | tail -1)

  # only a pass of the sign-off command signs a configuration off
  if [ -n "$verdict" ] && [[ "$verdict" != "SIGNOFF PASS"* ]]; then
    status=open
  fi
  printf '%-22s %-5s %5d s  %s\n' "$name" "$status" $((SECONDS - start)) "$verdict" >> "$summary"
  echo "$status" > "$log_dir/$name.status"
  [ "$status" = pass ]
}

# waits for steps of another lane; false, with a line in the summary, when one of them did not pass
after() {
  local needed=$1
  shift
  local name
  for name in "$@"; do
    while [ ! -f "$log_dir/$name.status" ]; do
      sleep 20
    done
    if [ "$(cat "$log_dir/$name.status")" != pass ]; then
      printf '%-22s %-5s %5d s  %s\n' "$needed" "FAIL" 0 "not run: $name did not pass" >> "$summary"
      echo FAIL > "$log_dir/$needed.status"
      return 1
    fi
  done
}

# a step that needs steps of other lanes
step_after() {
  local name=$1
  local needs=$2
  shift 2
  # shellcheck disable=SC2086
  after "$name" $needs && step "$name" "$@"
}

# revision A: the partition, then its checks beside the top
part_checks() {
  step signoff-part signoff run signoff/osudm_part.toml -j "$signoff_cores" $signoff_flags
  step slew-part make slew-part
  step paths-part make paths-part
  step scan-part make scan-part
  step scan-inputs-part make scan-inputs-part
  step clock-part make -j 2 clock-part
  step util-part make util-part
  step slvt-part make slvt-part
  step checks-bad make checks-bad
  step scan-inputs-bad make scan-inputs-bad
  step checksums-bad make checksums-bad
  step paths-part-bad make paths-part-bad
  step views-bad make views-bad
  step part-image make part-image
}

top_lane() {
  step final-top make final-top || return
  step handoff-top make handoff-top
  step_after signoff-top "signoff-part handoff-top" signoff run signoff/osudm_top.toml -j "$signoff_cores" $signoff_flags
  step paths-top make paths-top
  step scan-top make scan-top
  step scan-inputs-top make scan-inputs-top
  step_after clock-top signoff-top make -j 2 clock-top
  step_after flat-timing "signoff-part signoff-top" make -j 2 flat-timing
  step util-top make util-top
  step slvt-top make slvt-top
  step_after ir-sum "signoff-part signoff-top" make ir-sum
  step_after top-side-delays "signoff-part signoff-top" make -j 2 top-side-delays
  step_after top-side-delays-bad top-side-delays make top-side-delays-bad
}

# the own checks of revision B or C: $1 the revision, $2 the ECO's name
revision_checks() {
  local rev=$1 eco=$2
  local part=build/eco_flow/$rev top=build/eco_flow/top_$rev
  local part_out=build/signoff/osudm_part_$eco top_out=build/signoff/osudm_top_$eco
  local own="PART_BUILD=$part TOP_BUILD=$top SCAN_BUILD=build/eco_flow/scan_$rev STA_BUILD=build/eco_flow/sta_$rev \
    REPORTS=build/eco_flow/reports_$rev PART_OUT=$part_out TOP_OUT=$top_out PART_SIGNOFF=$part_out TOP_SIGNOFF=$top_out \
    PART_VIEWS=build/handoff/$rev/osudm_part"
  # shellcheck disable=SC2086
  {
    step_after scan-part-$rev "$eco-part" make scan-part $own
    step_after scan-top-$rev "$eco-top" make scan-top $own
    step_after paths-part-$rev "signoff-part-$eco" make paths-part $own
    step_after eco-paths-$rev "signoff-part-$eco" make eco-paths $own
    step_after slvt-part-$rev "$eco-part" make slvt-part $own
    step_after clock-part-$rev "signoff-part-$eco" make -j 2 clock-part $own
    step_after clock-top-$rev "signoff-top-$eco" make -j 2 clock-top $own
    step_after flat-timing-$rev "signoff-part-$eco signoff-top-$eco" make -j 2 flat-timing $own
    step_after ir-sum-$rev "signoff-part-$eco signoff-top-$eco" make ir-sum $own
    step_after top-side-delays-$rev "signoff-part-$eco signoff-top-$eco" \
      make -j 2 top-side-delays $own BUDGETS_BUILD=build/eco_flow/budgets_$rev
  }
}

# the ECO 1 and ECO 2 layouts, views, tops and sign-off runs; each revision's checks follow its runs
eco_revision() {
  local rev=$1 eco=$2
  step "$eco-views" make "$eco-views" || return
  after "$eco-top" final-top || return
  step "$eco-top" make "$eco-top" || return
  step signoff-part-$eco make "$eco-signoff-part" ECO_SIGNOFF_FLAGS="$signoff_flags" ECO_SIGNOFF_CORES="$signoff_cores"
  step_after signoff-top-$eco "signoff-part-$eco" \
    make "$eco-signoff-top" ECO_SIGNOFF_FLAGS="$signoff_flags" ECO_SIGNOFF_CORES="$signoff_cores"
  revision_checks "$rev" "$eco"
}

eco_lane() {
  step eco1-part make eco1-part || return
  step eco-size-bad make eco-size-bad
  step eco-except-bad make eco-except-bad
  eco_revision B eco1 &
  step eco2-part make eco2-part || { wait; return; }
  step eco-size make eco-size
  step eco-except-check make eco-except-check
  step eco-images make eco-images
  eco_revision C eco2
  wait
}

# the 1.25 GHz grade: revision C's RTL from synthesis, both levels and their own checks, on builds of their own
grade_part_checks() {
  step signoff-part-1250 signoff run signoff/osudm_part_1250.toml -j "$signoff_cores" $grade_flags
  step slew-part-1250 make slew-part-1250
  step paths-part-1250 make paths-part-1250
  step scan-part-1250 make scan-part-1250
  step scan-inputs-part-1250 make scan-inputs-part-1250
  step clock-part-1250 make -j 2 clock-part-1250
  step util-part-1250 make util-part-1250
  step slvt-part-1250 make slvt-part-1250
  step fourstate-1250 make fourstate-1250
  step fourstate-netlist-1250 make fourstate-netlist-1250
  step grade-designs-bad make grade-designs-bad
}

grade_lane() {
  step final-part-1250 make final-part-1250 || return
  step handoff-part-1250 make handoff-part-1250 || return
  grade_part_checks &
  step final-top-1250 make final-top-1250 || { wait; return; }
  step handoff-top-1250 make handoff-top-1250
  step_after signoff-top-1250 "signoff-part-1250 handoff-top-1250" \
    signoff run signoff/osudm_top_1250.toml -j "$signoff_cores" $grade_flags
  step paths-top-1250 make paths-top-1250
  step scan-top-1250 make scan-top-1250
  step scan-inputs-top-1250 make scan-inputs-top-1250
  step_after clock-top-1250 signoff-top-1250 make -j 2 clock-top-1250
  step_after flat-timing-1250 "signoff-part-1250 signoff-top-1250" make -j 2 flat-timing-1250
  step util-top-1250 make util-top-1250
  step slvt-top-1250 make slvt-top-1250
  step_after ir-sum-1250 "signoff-part-1250 signoff-top-1250" make ir-sum-1250
  step_after top-side-delays-1250 "signoff-part-1250 signoff-top-1250" make -j 2 top-side-delays-1250
  wait
}

if want grade; then
  grade_lane &
fi
if want part; then
  step final-part make final-part || true
  step handoff-part make handoff-part || true
fi
if want part; then
  part_checks &
fi
if want top; then
  after final-top handoff-part && top_lane &
fi
if want eco; then
  after eco1-part final-part && eco_lane &
fi
wait

# both levels of revision A; the grade's lane runs its own
if want part || want top; then
  step fourstate make fourstate
fi
if want part && want top; then
  step fourstate-netlist make fourstate-netlist
fi

# the checksum of every final layout and ECO stage output of the levels built, compared with the committed
# runs/layout_checksums.txt: a final DEF or GDS that differs fails, so the run shows that it rebuilt the layouts
# that the README describes
step checksums make checksums CHECKSUM_LEVELS="$levels"

cat "$summary" >> "$log_dir/history.txt"
if grep -q "^.\{23\}\(FAIL\|open\)" "$summary"; then
  echo "full sign-off: some step did not pass, see $summary"
  exit 1
fi
echo "full sign-off: every step passed"
