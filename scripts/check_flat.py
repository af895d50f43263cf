#!/usr/bin/env python3
"""Holds the flat timing reports of every mode and corner to zero negative slack, the hierarchy's
skew limit and fully constrained ends, except for misses that signoff/pending lists; a slack miss
must lie within the figure, modes, corners and ends of its row."""
import argparse
import re
import sys

from pending import hidden, pending_keys, report_paths, unwaived, waivers

MODES = ("func", "shift", "mbist")
CORNERS = ("ss", "ff")
SKEW_LIMIT = 120.0
BALANCE_LIMIT = 20.0
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class Unparsed(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")


def summary(path, mode, corner):
    lines = [line for line in read(path).splitlines() if line.strip()]
    patterns = [
        rf"mode {mode} corner {corner}",
        rf"setup wns {NUMBER} tns {NUMBER}",
        rf"hold wns {NUMBER} tns {NUMBER}",
        rf"register setup wns {NUMBER}",
        rf"register hold wns {NUMBER}",
    ]
    if len(lines) != len(patterns):
        raise Unparsed(f"{path}: {len(lines)} lines, {len(patterns)} expected")
    values = []
    for line, pattern in zip(lines, patterns):
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise Unparsed(f"{path}: unparsed line '{line}'")
        values.extend(float(group) for group in match.groups())
    return dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns", "register_setup", "register_hold"), values))


def skew(path):
    lines = [line for line in read(path).splitlines() if line.strip()]
    clock = None
    groups = {}
    spread = None
    for line in lines:
        match = re.fullmatch(r"clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.fullmatch(rf"sinks (\S+) +count +(\d+) min +{NUMBER} max +{NUMBER} spread +{NUMBER} first \S+ last \S+", line)
        if match:
            groups[match.group(1)] = (int(match.group(2)), float(match.group(5)))
            continue
        match = re.fullmatch(rf"skew all count (\d+) min {NUMBER} max {NUMBER} spread {NUMBER}", line)
        if match:
            spread = float(match.group(4))
            continue
        raise Unparsed(f"{path}: unparsed line '{line}'")
    if clock is None or spread is None:
        raise Unparsed(f"{path}: no clock or no skew line")
    for group in ("top_register", "slice_register", "slice_sram"):
        if group not in groups or groups[group][0] == 0:
            raise Unparsed(f"{path}: no sinks in group {group}")
    return clock, spread, groups


def annotation(path):
    """the timer counts every driver without parasitics; the flat timing script then counts those that
    drive a load, because an output that drives nothing has no wire"""
    text = read(path)
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)
    if {kind for count, kind in counts} != {"unannotated", "partially unannotated"}:
        raise Unparsed(f"{path}: no driver counts")
    match = re.search(r"^drivers without parasitics that drive a load: (\d+)$", text, re.M)
    if not match:
        raise Unparsed(f"{path}: no count of loaded drivers")
    return int(match.group(1))


def endpoints(path):
    """check_setup writes nothing when it finds nothing; each finding is a warning with a count, then
    its pins one a line."""
    count = 0
    for line in read(path).splitlines():
        if not line.strip():
            continue
        match = re.match(r"^Warning: There (?:is|are) (\d+) (.+)\.$", line)
        if match:
            count += int(match.group(1))
            continue
        if line.startswith(" ") or not line.startswith("Warning"):
            continue
        raise Unparsed(f"{path}: unparsed line '{line}'")
    return count


def border(path):
    """one report holds the setup paths (max) and the hold paths (min) across the border"""
    slacks = {"max": [], "min": []}
    side = None
    for line in read(path).splitlines():
        match = re.match(r"^Path Type: (max|min)$", line.strip())
        if match:
            side = match.group(1)
            continue
        match = re.match(rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)", line)
        if match:
            if side is None:
                raise Unparsed(f"{path}: slack before a path type")
            slacks[side].append(float(match.group(1)))
            side = None
    for side, check in (("max", "setup"), ("min", "hold")):
        if not slacks[side]:
            raise Unparsed(f"{path}: no {check} path across the slice border")
    return min(slacks["max"]), min(slacks["min"])


def references(path):
    """the register that each clock's port budgets count from, as the SDC was read"""
    found = []
    for line in read(path).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"reference (\S+) (\S+) delays (\d+)", line)
        if not match:
            raise Unparsed(f"{path}: unparsed line '{line}'")
        found.append((match.group(1), match.group(2), int(match.group(3))))
    if not found:
        raise Unparsed(f"{path}: no port budget reference")
    return found


def shift_balance(path):
    """each slice's clk and wrck arrivals (early, late), wrck less clk late against late and early against
    early, and the worst hold from its core registers into its wrapper registers"""
    lines = [line for line in read(path).splitlines() if line.strip()]
    match = re.fullmatch(r"slices (\d+)", lines[0]) if lines else None
    if not match:
        raise Unparsed(f"{path}: no slice count")
    count = int(match.group(1))
    rows = []
    pattern = (rf"slice (\S+) clk {NUMBER} {NUMBER} wrck {NUMBER} {NUMBER} late_gap {NUMBER} early_gap {NUMBER} "
               rf"wrapper_registers (\d+) core_registers (\d+) hold (none|{NUMBER}) from (\S+) to (\S+)")
    for line in lines[1:]:
        match = re.fullmatch(pattern, line)
        if not match:
            raise Unparsed(f"{path}: unparsed line '{line}'")
        values = match.groups()
        if values[9] == "none" or int(values[7]) == 0 or int(values[8]) == 0:
            raise Unparsed(f"{path}: no path from core registers into the wrapper of {values[0]}")
        rows.append({"slice": values[0], "clk": (float(values[1]), float(values[2])),
                     "wrck": (float(values[3]), float(values[4])), "late_gap": float(values[5]),
                     "early_gap": float(values[6]), "hold": float(values[9]), "from": values[11], "to": values[12]})
    if count == 0 or len(rows) != count:
        raise Unparsed(f"{path}: {len(rows)} slices, {count} expected")
    return rows


def failing_paths(report, worst):
    """the failing paths of a timing report, which must show the worst slack and every failing end"""
    try:
        paths = report_paths(read(report), report)
    except ValueError as error:
        raise Unparsed(str(error))
    if not paths or min(path["slack"] for path in paths) > worst + 0.01:
        raise Unparsed(f"{report}: no path of the summary's {worst:.2f} ps")
    groups = hidden(paths)
    if groups:
        raise Unparsed(f"{report}: every path shown in {groups[0]} fails, so failing ends may be left out")
    return [(path["Startpoint"], path["Endpoint"], path["slack"]) for path in paths if path["slack"] < 0]


def unmatched(path):
    """a constraint that matches nothing only warns, so the session's log is read for it"""
    return [line for line in read(path).splitlines() if re.search(r"\bnot found\b", line)]


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("pending")
    args = parser.parse_args(argv[1:])
    keys = pending_keys(args.pending)
    failures = []
    waived = []
    clauses = {}
    for check in ("setup", "hold"):
        try:
            clauses[check] = waivers(args.pending, f"flat_{check}")
        except ValueError as error:
            failures.append(str(error))
            clauses[check] = []

    def judge(key, miss):
        (waived if key in keys else failures).append(f"{miss} [{key}]")

    def judge_slack(check, mode, corner, slack, miss, ends=None):
        reason = unwaived(clauses[check], check, mode, corner, slack, ends)
        if reason:
            failures.append(f"{miss}, {reason} [flat_{check}]")
        else:
            waived.append(f"{miss} [flat_{check}]")

    rows = []
    shift_rows = []
    for mode in MODES:
        for corner in CORNERS:
            prefix = f"{args.reports}/{mode}_{corner}"
            try:
                slack = summary(f"{prefix}.summary.rpt", mode, corner)
                clock, spread, groups = skew(f"{prefix}.skew.rpt")
                unannotated = annotation(f"{prefix}.parasitics.rpt")
                loose = endpoints(f"{prefix}.endpoints.rpt")
                border_setup, border_hold = border(f"{prefix}.border.rpt")
                reference_pins = references(f"{prefix}.references.rpt")
                top_reference_pins = references(f"{prefix}.top_references.rpt")
                balance = shift_balance(f"{prefix}.shift_balance.rpt") if mode == "shift" else []
                unmatched_lines = unmatched(f"{prefix}.log")
                setup_paths = failing_paths(f"{prefix}.setup.rpt", slack["setup_wns"]) if slack["setup_wns"] < 0 else []
                hold_paths = failing_paths(f"{prefix}.hold.rpt", slack["hold_wns"]) if slack["hold_wns"] < 0 else []
            except Unparsed as error:
                failures.append(f"{mode} {corner}: {error}")
                rows.append((mode, corner) + ("-",) * 8 + ("no result",))
                continue

            # every port budget counts from the register that the top's own timing takes
            # (its own loop name: the skew's clock above must stay for the skew limit below)
            for budget_clock, pin, count in reference_pins:
                if pin.startswith("g_slice["):
                    failures.append(f"{mode} {corner}: {count} port delays on {budget_clock} count from the slice register {pin}")
            if sorted(reference_pins) != sorted(top_reference_pins):
                flat_text = ", ".join(f"{clock} {pin} ({count})" for clock, pin, count in sorted(reference_pins))
                top_text = ", ".join(f"{clock} {pin} ({count})" for clock, pin, count in sorted(top_reference_pins))
                failures.append(f"{mode} {corner}: port delays count from {flat_text}, the top's own timing from {top_text}")
            for row in balance:
                worst = max(abs(row["late_gap"]), abs(row["early_gap"]))
                if worst > BALANCE_LIMIT:
                    judge("shift_balance", f"{mode} {corner}: {row['slice']} clk and wrck {worst:.2f} ps apart, "
                          f"derated, over {BALANCE_LIMIT:.0f} ps")
                if row["hold"] < 0:
                    judge_slack("hold", mode, corner, row["hold"], f"{mode} {corner}: hold slack {row['hold']:.2f} ps "
                                f"into the wrapper of {row['slice']} ({row['from']} to {row['to']})",
                                (row["from"], row["to"]))
                shift_rows.append((mode, corner, row["slice"], f"{row['clk'][0]:.2f}", f"{row['clk'][1]:.2f}",
                                   f"{row['wrck'][0]:.2f}", f"{row['wrck'][1]:.2f}", f"{row['late_gap']:.2f}",
                                   f"{row['early_gap']:.2f}", f"{row['hold']:.2f}"))
            if unannotated:
                failures.append(f"{mode} {corner}: {unannotated} drivers without parasitics")
            if unmatched_lines:
                failures.append(f"{mode} {corner}: constraint matches nothing: {unmatched_lines[0].strip()}")
            for check, paths in (("setup", setup_paths), ("hold", hold_paths)):
                worst = slack[f"{check}_wns"]
                if worst < 0:
                    judge_slack(check, mode, corner, worst, f"{mode} {corner}: {check} slack {worst:.2f} ps")
                for start, end, value in paths:
                    judge_slack(check, mode, corner, value, f"{mode} {corner}: {check} slack {value:.2f} ps from "
                                f"{start} to {end}", (start, end))
            if loose:
                judge("flat_endpoints", f"{mode} {corner}: {loose} unclocked or unconstrained ends")
            # the limit is on the core clock, which the shift mode replaces by the test clock
            if clock == "clk":
                skew_text = f"{spread:.1f}"
                if spread > SKEW_LIMIT:
                    judge("hierarchy_skew", f"{mode} {corner}: skew {spread:.1f} ps over {SKEW_LIMIT:.0f} ps")
            else:
                skew_text = f"({spread:.1f} {clock})"
            rows.append((mode, corner, f"{slack['setup_wns']:.2f}", f"{slack['setup_tns']:.2f}",
                         f"{slack['hold_wns']:.2f}", f"{slack['register_setup']:.2f}",
                         f"{slack['register_hold']:.2f}", f"{border_setup:.2f}", f"{border_hold:.2f}",
                         skew_text, str(loose)))

    header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "reg setup", "reg hold",
              "border setup", "border hold", "skew", "loose ends")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print("times in ps; skew is the clock arrival spread over every register and SRAM of the core clock, "
          f"limit {SKEW_LIMIT:.0f} ps; in shift the test clock's spread is shown and not judged")
    header = ("mode", "corner", "slice", "clk early", "clk late", "wrck early", "wrck late", "late gap",
              "early gap", "hold into wrapper")
    widths = [max(len(str(row[i])) for row in shift_rows + [header]) for i in range(len(header))]
    print()
    for row in [header] + shift_rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print("arrivals in ps at the first cell behind each slice's clk and wrck pins, derated; a gap is wrck less clk, "
          f"late against late and early against early, at most {BALANCE_LIMIT:.0f} ps either way; hold is the worst "
          "from the slice's core registers into its wrapper registers")
    for miss in waived:
        print(f"PENDING {miss}")
    for miss in failures:
        print(f"FAIL {miss}")
    if failures:
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
