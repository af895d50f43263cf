#!/usr/bin/env python3
"""Fails on negative setup slack in a stage summary, or on router DRC markers, that signoff/pending does not list."""
import re
import sys

from pending import pending_keys


def main(argv):
    if len(argv) not in (4, 5):
        print("usage: check_slack.py LEVEL SUMMARY PENDING [DRC_REPORT]")
        return 2
    level, summary, pending = argv[1:4]
    keys = pending_keys(pending)
    if len(argv) == 5:
        with open(argv[4]) as handle:
            markers = sum(1 for line in handle if "violation type" in line.lower())
        if markers and f"{level}_router_drc" not in keys:
            print(f"FAIL {level}: {markers} router DRC markers in {argv[4]}, not listed in {pending}")
            return 1
        print(f"PASS {level}: {markers} router DRC markers")
    with open(summary) as handle:
        text = handle.read()
    match = re.search(r"^wns max (-?\d+(?:\.\d+)?)\s*$", text, re.M)
    if not match:
        print(f"FAIL {level}: no 'wns max' line in {summary}")
        return 1
    wns = float(match.group(1))
    listed = f"{level}_slack" in keys
    if wns < 0 and not listed:
        print(f"FAIL {level}: setup slack {wns} ps, not listed in {pending}")
        return 1
    state = "listed as pending" if wns < 0 else "met"
    print(f"PASS {level}: setup slack {wns} ps, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
