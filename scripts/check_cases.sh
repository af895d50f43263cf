#!/usr/bin/env bash
# A control case must pass and a bad case fail, and the output must hold a line that begins with each
# line of the case's case.txt, so that a check that fails for another reason, or crashes, is not
# taken for one that works.
set -u
cases=tests/cases/checks
out=build/check_cases
rm -rf "$out"
mkdir -p "$out"
failed=0

# begins TEXT FILE: some line of FILE begins with TEXT
begins() {
  local line
  while IFS= read -r line; do
    [[ $line == "$1"* ]] && return 0
  done < "$2"
  return 1
}

# expect NAME STATUS COMMAND...
expect() {
  local name=$1 status=$2 line
  shift 2
  "$@" > "$out/$name.out" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "FAIL $name: exit $got, $status expected (output in $out/$name.out)"
    failed=1
    return
  fi
  while IFS= read -r line; do
    [[ -z $line || $line == '#'* ]] && continue
    if ! begins "$line" "$out/$name.out"; then
      echo "FAIL $name: no line begins with '$line' (output in $out/$name.out)"
      failed=1
      return
    fi
  done < "$cases/$name/case.txt"
  echo "PASS $name: exit $got"
}

# the cases are judged against rows of their own, so that they keep their meaning as signoff/pending changes
slack() {
  expect "$1" "$2" python3 scripts/check_slack.py pcd_top "$cases/$1/6_final_summary.rpt" "$cases/$1/6_final_paths.rpt" \
    "$cases/pending"
}
slack slack_met 0
slack slack_worse 1
slack slack_end 1

# a bad flat case is the control's reports with its own in their place
expect flat_met 0 python3 scripts/check_flat.py "$cases/flat_met" "$cases/pending"
for name in flat_hold flat_end; do
  mkdir -p "$out/$name"
  cp "$cases"/flat_met/*.rpt "$cases"/flat_met/*.log "$out/$name"/ && cp "$cases/$name"/*.rpt "$out/$name"/ || failed=1
  expect "$name" 1 python3 scripts/check_flat.py "$out/$name" "$cases/pending"
done

[ "$failed" -eq 0 ]
