#!/usr/bin/env bash
# Runs every landing check, keeps going past a failure, and ends with one
# summary line. A step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results=$out/steps.txt
rm -f "$results"
begin=$SECONDS

# Thread budget
# The layout lane (the flow on its own 8 threads, then the early sign-off) and
# the bench lane run side by side, so they share the budget between them.
threads=${CI_THREADS:-$(nproc)}
early_jobs=$(((threads + 1) / 2))
bench_jobs=$((threads / 2))

grade_config=signoff/ann_engine_1066.toml
grade_place_def=build/g1066/build/pnr_grade/place.def
lp_config=signoff/ann_engine_1066_lp.toml
lp_place_def=build/lp/build/pnr_lp/place.def

# Each step's log, time and result. The report of a failure is written in one
# piece, so the two lanes do not mix their lines.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name pass $((SECONDS - start))" >> "$results"
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    echo "$name FAIL $((SECONDS - start))" >> "$results"
    printf '%s\n' "--- $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:" \
      "$(tail -n 25 "$out/$name.log")"
  fi
}

passed() {
  grep -q "^$1 pass " "$results" || { echo "$1 failed, so this step cannot run"; return 1; }
}

# A partial run can give SIGNOFF PARTIAL at best, and only that passes
partial() {
  local name=$1
  shift
  signoff run "$@" && tail -n 1 "$out/$name.log" | grep -q '^SIGNOFF PARTIAL'
}

# Release 1.5: the low-power revision's repaired sources, with coverage and mutants
lp_bench() {
  passed sources &&
    partial lp_bench "$lp_config" --only lock,design,bench,coverage,mutants \
      --out "$out/signoff_lp_bench" -j "$bench_jobs"
}

lp_early() {
  passed lp_place &&
    partial lp_early "$lp_config" --early "$lp_place_def" --out "$out/signoff_lp_early" -j "$early_jobs"
}

lp_place() {
  passed release_layouts && make --no-print-directory lp-place
}

lp_equiv() {
  passed lp_place && make --no-print-directory lp-equiv
}

lp_bench_names() {
  passed lp_place && make --no-print-directory lp-bench-names-bad
}

lp_floorplan() {
  passed lp_place && python3 scripts/check_floorplan.py --def "$lp_place_def" --pending signoff/pending --open-prefix floorplan-lp-
}

# Release 1.3: release 1.2's sources as the grade runs them. Its coverage and
# mutants stand in its release run; the revision's sources are the grade's
# with two patches, and CI draws their mutants.
grade_bench() {
  passed sources &&
    partial grade_bench "$grade_config" --only lock,design,bench \
      --out "$out/signoff_grade_bench" -j "$bench_jobs"
}

grade_early() {
  passed grade_place &&
    partial grade_early "$grade_config" --early "$grade_place_def" --out "$out/signoff_grade_early" -j "$early_jobs"
}

grade_place() {
  passed release_layouts && make --no-print-directory grade-place
}

grade_equiv() {
  passed grade_place && make --no-print-directory grade-equiv
}

grade_floorplan() {
  passed grade_place && python3 scripts/check_floorplan.py --def "$grade_place_def"
}

# Releases 1.1 and 1.2: the bench alone, since their recorded sign-offs hold
# coverage and mutants
release11_bench() {
  partial release11_bench signoff/ann_engine.toml --only lock,design,bench \
    --out "$out/signoff_release11_bench" -j "$bench_jobs"
}

eco_bench() {
  passed sources &&
    partial eco_bench signoff/ann_engine_eco.toml --only lock,design,bench \
      --out "$out/signoff_eco_bench" -j "$bench_jobs"
}

# Patched copies and the macros' timing views without power tables
step sources make --no-print-directory eco-src grade-src lp-src views

# Layout lane. The grade's floorplan takes its pins from release 1.2's routed
# layout, so release 1.1's layout and the ECO on it are built first, and each
# must match its recorded sum.
# The grade and the revision then place side by side.
grade_lane() {
  step grade_place grade_place
  step grade_equiv grade_equiv
  step grade_floorplan grade_floorplan
  step grade_early grade_early
}

lp_lane() {
  step lp_place lp_place
  step lp_equiv lp_equiv
  step lp_floorplan lp_floorplan
  step lp_bench_names lp_bench_names
  step lp_early lp_early
}

layout_lane() {
  step release_layouts make --no-print-directory release-sums
  grade_lane &
  local grade_pid=$!
  lp_lane
  wait "$grade_pid"
}
layout_lane &
layout_pid=$!

# Bench lane
step lp_bench lp_bench
step lp_unit make --no-print-directory lp-unit lp-unit-unpatched lp-unit-observe-mutant lp-reset-edges lp-reset-edges-mutant
step repair_unrepaired make --no-print-directory repair-checks-unrepaired
step grade_bench grade_bench
step eco_unit make --no-print-directory eco-unit
step eco_bench eco_bench
step release11_bench release11_bench
step atpg make --no-print-directory DFT_THREADS="$bench_jobs" atpg-selftest atpg-selftest-bad atpg-clock-gate

wait "$layout_pid"

passes=$(grep -c ' pass ' "$results")
failures=$(awk '$2 == "FAIL" { list = list (list ? " " : "") $1 } END { print list }' "$results")
echo "failed steps: ${failures:-none}, $((SECONDS - begin)) s in all"
echo "$passes passed, $(grep -c ' FAIL ' "$results") failed"
[ -z "$failures" ]
