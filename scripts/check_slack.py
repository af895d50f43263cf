#!/usr/bin/env python3
"""Fails on negative setup slack in a stage's summary and paths reports, or on router DRC markers,
that signoff/pending does not waive."""
import re
import sys

from pending import NUMBER, hidden, pending_keys, report_paths, unwaived, waivers


# the flow's first mode keeps the corners' own scenes, and each later mode gets MODE_CORNER
def mode_corner(scene):
    mode, _, corner = scene.rpartition("_")
    return mode or "func", corner


def main(argv):
    if len(argv) not in (5, 6):
        print("usage: check_slack.py LEVEL SUMMARY PATHS PENDING [DRC_REPORT]")
        return 2
    level, summary, paths_report, pending = argv[1:5]
    if len(argv) == 6:
        with open(argv[5]) as handle:
            markers = sum(1 for line in handle if "violation type" in line.lower())
        if markers and f"{level}_router_drc" not in pending_keys(pending):
            print(f"FAIL {level}: {markers} router DRC markers in {argv[5]}, not listed in {pending}")
            return 1
        print(f"PASS {level}: {markers} router DRC markers")

    with open(summary) as handle:
        text = handle.read()
    match = re.search(rf"^wns max ({NUMBER})\s*$", text, re.M)
    scenes = [(scene, float(slack)) for scene, slack in re.findall(rf"^(\S+)\s+setup wns\s+({NUMBER})\s", text, re.M)]
    if not match or not scenes:
        print(f"FAIL {level}: no 'wns max' line or no slack of each scene in {summary}")
        return 1
    wns = float(match.group(1))
    if abs(wns - min(0, *(slack for scene, slack in scenes))) > 0.01:
        print(f"FAIL {level}: 'wns max' of {wns} ps is not the worst scene's slack in {summary}")
        return 1
    if wns >= 0:
        print(f"PASS {level}: setup slack {wns} ps, met")
        return 0

    key = f"{level}_slack"
    try:
        clauses = waivers(pending, key)
        with open(paths_report) as handle:
            paths = report_paths(handle.read(), paths_report)
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: {error}")
        return 1
    failures = []
    for scene, slack in scenes:
        if slack >= 0:
            continue
        mode, corner = mode_corner(scene)
        reason = unwaived(clauses, "setup", mode, corner, slack)
        if reason:
            failures.append(f"setup slack {slack:.2f} ps in {mode} at {corner}, {reason}")
        shown = [path["slack"] for path in paths if "Corner" in path and mode_corner(path["Corner"])[0] == mode]
        if not shown or min(shown) > slack + 0.01:
            failures.append(f"{paths_report} shows no path of the {slack:.2f} ps in {mode} at {corner}")
    for path in paths:
        if path["slack"] >= 0:
            continue
        if "Corner" not in path:
            failures.append(f"a failing path without its scene in {paths_report}")
            continue
        mode, corner = mode_corner(path["Corner"])
        start, end = path["Startpoint"], path["Endpoint"]
        reason = unwaived(clauses, "setup", mode, corner, path["slack"], (start, end))
        if reason:
            failures.append(f"setup slack {path['slack']:.2f} ps in {mode} at {corner} from {start} to {end}, {reason}")
    for group in hidden(paths):
        failures.append(f"every path shown in {group} fails, so {paths_report} may leave failing ends out")

    for failure in failures:
        print(f"FAIL {level}: {failure} [{key}]")
    if failures:
        return 1
    print(f"PASS {level}: setup slack {wns} ps, waived by {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
