#!/usr/bin/env bash
# The checks of every landing. Steps that need nothing of each other run side by side: the model and
# function checks beside the flow, the slice's checks beside the top's flow, and the top's layout checks
# in three runs of the sign-off command beside the netlist checks. Make calls that run side by side
# build different files and only read what an earlier step built. Each step's log stays under
# build/ci; a step whose input step failed is failed unrun.
set -uo pipefail
threads=${1:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))
logs=build/ci
results=$logs/results
rm -rf "$results"
mkdir -p "$logs" "$results"
started_all=$SECONDS

# one line (and on failure the log's end) at a time, whichever lane prints
report() {
  (
    flock 9
    printf '%s\n' "$1"
    [ -z "${2:-}" ] || tail -n 15 "$2"
  ) 9> "$logs/print.lock"
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$results/$name"
    report "PASS $name ($((SECONDS - started)) s)"
  else
    echo fail > "$results/$name"
    report "FAIL $name ($((SECONDS - started)) s), last lines of $logs/$name.log:" "$logs/$name.log"
  fi
}

# after NEED NAME COMMAND...: the step NAME, where the step NEED passed
after() {
  local need=$1
  shift
  if [ "$(cat "$results/$need" 2>/dev/null)" = pass ]; then
    step "$@"
  else
    echo fail > "$results/$1"
    report "FAIL $1 (not run: $need did not pass)"
  fi
}

slice=build/pcd_slice
top=build/pcd_top

# model, generated cases, the own checks on their bad inputs, configurations, lock, bench, coverage and
# mutants at both levels, beside the flow
(
  step model python3 model/check_model.py
  step model_bad_input bash -c '! python3 model/check_model.py --selftest-bad'
  step own_checks_bad_input bash scripts/check_cases.sh
  step cases_current bash -c 'python3 tests/gen/make_cases.py && git diff --exit-code --stat -- tests/cases'
  step validate bash -c 'signoff validate signoff/pcd_slice.toml && signoff validate signoff/pcd_top.toml'
  step function_slice signoff run signoff/pcd_slice.toml --only lock,design,bench,coverage,mutants -j "$half" --out build/ci/signoff_slice
  step function_top signoff run signoff/pcd_top.toml --only lock,design,bench,coverage,mutants -j "$half" --out build/ci/signoff_top
) &
function_lane=$!

# full-size flow of the slice through detailed routing and the repair in each mode, its placed and
# routed views and the GDS
step flow_slice make route-slice abstract-slice $slice/pcd_slice.gds THREADS="$threads"

# the slice's checks beside the top's flow; the make calls here only read what flow_slice built
(
  after flow_slice layout_slice signoff run signoff/pcd_slice.toml --only placement,grid,routing,electrical -j "$half" --out build/ci/layout_slice
) &
slice_checks=$!
(
  after flow_slice slack_slice python3 scripts/check_slack.py pcd_slice $slice/6_final_summary.rpt $slice/6_final_paths.rpt signoff/pending $slice/6_final_drc.rpt
  after flow_slice early_slice signoff run signoff/pcd_slice.toml --early $slice/3_place.def
  after flow_slice equivalence_slice make equivalence-pcd_slice THREADS="$half"
  after flow_slice equivalence_slice_bad_input make equivalence-fault-pcd_slice THREADS="$half"
) &
slice_make=$!

after flow_slice flow_top make route-top $top/pcd_top.gds THREADS="$threads"
wait "$slice_make"

# the top's layout checks in three runs side by side, and the checks of the final netlists
top_runs=()
for group in placement,grid routing electrical; do
  name=layout_top_${group%%,*}
  (
    after flow_top "$name" signoff run signoff/pcd_top.toml --only "$group" -j "$half" --out "build/ci/$name"
  ) &
  top_runs+=("$!")
done

after flow_top slack_top python3 scripts/check_slack.py pcd_top $top/6_final_summary.rpt $top/6_final_paths.rpt signoff/pending $top/6_final_drc.rpt
after flow_top early_top signoff run signoff/pcd_top.toml --early $top/3_place.def
after flow_top equivalence_top make equivalence-pcd_top THREADS="$half"
after flow_top equivalence_top_bad_input make equivalence-fault-pcd_top THREADS="$half"
after flow_top floorplan make check-floorplan CHECK_STAGE=6_final THREADS="$half"
after flow_top netlist_sims make scan-sim capture-sim mbist-sim xcheck view-modes THREADS="$half"

wait "$function_lane" "$slice_checks" "${top_runs[@]}"

passed=$(grep -lx pass "$results"/* | wc -l)
failed=$(grep -Lx pass "$results"/* | wc -l)
echo "ci: $passed passed, $failed failed in $((SECONDS - started_all)) s"
# every one of the 23 steps above has passed
[ "$failed" -eq 0 ] && [ "$passed" -eq 23 ]
