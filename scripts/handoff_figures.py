#!/usr/bin/env python3
"""Rewrites the tables between '.. generated figures: NAME' and '.. end of generated figures: NAME'
in the integration notes, from the final layouts and the sign-off reports of one named run."""
import argparse
import json
import os
import re
import sys
import tomllib

from handoff_views import Unparsed, read_def, sha256

LEVELS = ("pcd_slice", "pcd_top")
MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
POWER_FACTOR = 1.25
PAD = 16.0
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SKEW = re.compile(r"^(-?[\d.eE+-]+) ns \(at most ([\d.eE+-]+)\)")
ACTIVITY = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)$")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def caption(run, source):
    return [f"Generated from {source} of run {run}.", ""]


def outline(run, layouts, reports):
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        units = layout["units"]
        x0, y0, x1, y1 = layout["die"]
        figures = reports[level]["figures"]
        rows.append([f"``{level}``", f"{um(x1 - x0, units)} x {um(y1 - y0, units)}",
                     f"{(x1 - x0) * (y1 - y0) / units ** 2:,.0f}",
                     f"{(x1 - x0) / (y1 - y0):.2f}",
                     f"{figures['core_width_um']:.2f} x {figures['core_height_um']:.2f}",
                     f"{figures['utilisation_pct']:.1f}"])
    return caption(run, "the final layouts and sign-off reports") + \
        table(["level", "die (um)", "die area (um2)", "aspect", "core (um)", "utilization (%)"], rows)


def placements(run, layout):
    units = layout["units"]
    rows = [[f"``{name.replace(chr(92), '')}``", f"{um(x, units)}, {um(y, units)}",
             f"{orient} ({ORIENTATION.get(orient, orient)})"]
            for name, master, x, y, orient in sorted(layout["instances"])]
    if not rows:
        raise Unparsed("pcd_top: no pcd_slice instance placed")
    return caption(run, "the final layout of ``pcd_top``") + \
        table(["slice instance", "origin (um)", "orientation"], rows)


def chains(run, paths, slices):
    lengths = {}
    for level, path in paths.items():
        with open(path) as handle:
            found = [line.split() for line in handle if line.startswith("chain ")]
        if len(found) != 2 or any(len(words) < 4 or words[2] != "length" for words in found):
            raise Unparsed(f"{path}: two chain lines expected")
        lengths[level] = [int(words[3]) for words in sorted(found, key=lambda words: int(words[1]))]
    rows = []
    for index in range(slices):
        for chain in (0, 1):
            rows.append([f"``scan_in[{2 * index + chain}]`` to ``scan_out[{2 * index + chain}]``",
                         f"slice {index}, chain {chain}", f"{lengths['pcd_slice'][chain]:,}"])
    for chain in (0, 1):
        rows.append([f"``scan_in[{2 * slices + chain}]`` to ``scan_out[{2 * slices + chain}]``",
                     f"top, chain {chain}", f"{lengths['pcd_top'][chain]:,}"])
    serial = slices * sum(lengths["pcd_slice"])
    return caption(run, "the stitched chains of the final layouts") + \
        table(["ports", "chain", "scan flops"], rows) + \
        ["", f"Through the TAP under SERIAL_SCAN the path from ``tap_tdi`` to ``tap_tdo`` holds {serial:,} "
             f"scan flops, both chains of every slice, slice 0 first."]


def edge(shapes, die):
    width, height = die[2] - die[0], die[3] - die[1]
    sides = set()
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            sides.add("west")
        if x1 >= width:
            sides.add("east")
        if y0 <= 0:
            sides.add("south")
        if y1 >= height:
            sides.add("north")
    if len(sides) != 1:
        raise Unparsed(f"a signal pin on the edges {sorted(sides) or 'none'}")
    return sides.pop()


def pin_map(run, level, layout):
    units = layout["units"]
    groups = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Unparsed(f"{level}: pin {name} has no shape")
        bus = re.sub(r"\[\d+\]$", "", name)
        side = edge(pin["shapes"], layout["die"])
        along = [((x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2)
                 for layer, x0, y0, x1, y1 in pin["shapes"]]
        group = groups.setdefault(bus, {"count": 0, "direction": set(), "layers": set(), "sides": set(), "along": []})
        group["count"] += 1
        group["direction"].add(pin["direction"].lower())
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["sides"].add(side)
        group["along"].extend(along)
    rows = []
    for bus, group in sorted(groups.items(), key=lambda item: (sorted(item[1]["sides"]), min(item[1]["along"]))):
        low, high = min(group["along"]), max(group["along"])
        span = um(low, units) if group["count"] == 1 else f"{um(low, units)} to {um(high, units)}"
        axis = "x" if group["sides"] <= {"north", "south"} else "y"
        rows.append([f"``{bus}``", str(group["count"]), ", ".join(sorted(group["direction"])),
                     ", ".join(sorted(group["sides"])), ", ".join(sorted(group["layers"])), f"{axis} {span}"])
    return caption(run, f"the final layout of ``{level}``") + \
        table(["pins", "bits", "direction", "edge", "layers", "centres (um)"], rows, [22, 8, 12, 10, 12, 22])


def supply(run, layouts, bumps):
    units = layouts["pcd_slice"]["units"]
    rows = []
    for name, pin in sorted(layouts["pcd_slice"]["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        width = layouts["pcd_slice"]["die"][2] - layouts["pcd_slice"]["die"][0]
        straps = sorted((y0 + y1) / 2 for layer, x0, y0, x1, y1 in pin["shapes"] if x1 - x0 == width)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        pitches = sorted({round(b - a) for a, b in zip(straps, straps[1:])})
        if len(straps) < 2:
            raise Unparsed(f"pcd_slice: supply pin {name} has fewer than two straps across the die")
        pitch = " to ".join(um(value, units) for value in sorted({pitches[0], pitches[-1]}))
        rows.append([f"``{name}``", ", ".join(layers), str(len(straps)),
                     f"{um(straps[0], units)} to {um(straps[-1], units)}", pitch])
    lines = caption(run, "the final layout of ``pcd_slice`` and the bump map") + \
        table(["slice pin", "layer", "straps across the die", "centres (y, um)", "pitch (um)"], rows) + [""]

    # both rails share one array of pads, alternating along every row and column
    every = [point for points in bumps["power"]["sources"].values() for point in points]
    columns = clusters(sorted({point[1] for point in every}))
    lines_y = clusters(sorted({point[2] for point in every}))
    centres_x = [(column[0] + column[-1]) / 2 for column in columns]
    centres_y = [(line[0] + line[-1]) / 2 for line in lines_y]
    if len(columns) < 2 or len(lines_y) < 2:
        raise Unparsed("bump map: the points form no array of pads")
    pitch_x = (centres_x[-1] - centres_x[0]) / (len(columns) - 1)
    pitch_y = (centres_y[-1] - centres_y[0]) / (len(lines_y) - 1)
    owner = {}
    rows = []
    for net, points in sorted(bumps["power"]["sources"].items()):
        layers = sorted({point[0] for point in points})
        pads = {}
        for layer, x, y in points:
            key = (index_of(columns, x), index_of(lines_y, y))
            pads.setdefault(key, []).append((x, y))
        for key in pads:
            if key in owner:
                raise Unparsed(f"bump map: the pad at column {key[0]}, row {key[1]} feeds two rails")
            owner[key] = net
        straps = sorted({len({x for x, y in feeds}) for feeds in pads.values()})
        feeds = sorted({len(feeds) for feeds in pads.values()})
        rows.append([f"``{net}``", ", ".join(layers), str(len(pads)),
                     f"{min(x for layer, x, y in points):g} to {max(x for layer, x, y in points):g}",
                     f"{min(y for layer, x, y in points):g} to {max(y for layer, x, y in points):g}",
                     " to ".join(str(count) for count in sorted({straps[0], straps[-1]})),
                     " to ".join(str(count) for count in sorted({feeds[0], feeds[-1]}))])
    if len(owner) != len(columns) * len(lines_y):
        raise Unparsed("bump map: the pads are not a full array")
    if any(owner.get((column + 1, row)) == net or owner.get((column, row + 1)) == net
           for (column, row), net in owner.items()):
        raise Unparsed("bump map: neighbouring pads of one rail")
    return lines + table(["rail", "strap layer", "pads", "feed points in x (um)", "feed points in y (um)",
                          "straps a pad", "feed points a pad"], rows) + [
        "", f"The pads stand in {len(columns)} columns and {len(lines_y)} rows, "
        f"at a mean pitch of {pitch_x:.1f} x {pitch_y:.1f} um, the rails alternating."]


def clusters(values):
    """feed points of one pad lie within the pad's 16 um, and pads stand far further apart"""
    groups = []
    for value in values:
        if groups and value - groups[-1][0] <= PAD:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def index_of(groups, value):
    return next(index for index, group in enumerate(groups) if group[0] <= value <= group[-1])


def clocks(run, level, report):
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    rows = []
    for mode in MODES:
        for clock in ("clk", "tck"):
            arrivals = [figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns") for corner in CORNERS]
            if all(value is None for value in arrivals):
                continue
            if None in arrivals:
                raise Unparsed(f"{level}: clock_arrival of {clock} in {mode} is missing at a corner")
            skews = []
            for corner in CORNERS:
                text = items.get(f"port_skew/{mode}/{corner}/{clock}")
                match = SKEW.match(text or "")
                if not match:
                    raise Unparsed(f"{level}: no port skew item for {clock} in {mode} at {corner}")
                skews.append((float(match.group(1)) * 1000, float(match.group(2)) * 1000))
            rows.append([mode, f"``{clock}``"] + [f"{value * 1000:.1f}" for value in arrivals] +
                        [f"{skew:.1f}" for skew, limit in skews] + [f"{skews[0][1]:.1f}"])
    return caption(run, f"the sign-off report of ``{level}``") + \
        table(["mode", "clock", "insertion SS (ps)", "TT (ps)", "FF (ps)", "port skew SS (ps)", "TT (ps)",
               "FF (ps)", "limit (ps)"], rows) + \
        ["", f"The highest clock-pin slew at TT is {figures['clock_slew_ps']:.1f} ps."]


def power(run, reports):
    rows = []
    drops = {}
    for level in LEVELS:
        report = reports[level]
        figures = report["figures"]
        totals = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
        if len(totals) != 1:
            raise Unparsed(f"{level}: no total item in the power check")
        for item in report["checks"]["ir"]["items"]:
            match = re.fullmatch(r"drop/(\S+)", item["name"])
            if not match:
                continue
            value = DROP.match(item["text"])
            if not value:
                raise Unparsed(f"{level}: unparsed ir item {item['text']!r}")
            drops.setdefault(match.group(1), {})[level] = value.groups()
        activity = ACTIVITY.search(totals[0])
        if not activity:
            raise Unparsed(f"{level}: unparsed power total {totals[0]!r}")
        rows.append([f"``{level}``", f"{figures['power_mw']:.1f}"] +
                    [f"{figures[group + '_power_mw']:.1f}" for group in ("clock", "sequential", "combinational", "macro")] +
                    [f"{figures['leakage_power_mw']:.2f}", ", ".join(activity.groups())])
    lines = caption(run, "the sign-off reports") + \
        table(["level", "total (mW)", "clock (mW)", "registers (mW)", "logic (mW)", "macros (mW)",
               "leakage within these (mW)", "activity, mode, corner"], rows) + [""]
    rows = []
    for rail, levels in sorted(drops.items()):
        if set(levels) != set(LEVELS):
            raise Unparsed(f"rail {rail} is not reported at both levels")
        total = POWER_FACTOR * sum(float(levels[level][0]) for level in LEVELS)
        rows.append([f"``{rail}``"] +
                    [f"{float(levels[level][0]):.2f} (at most {levels[level][1]}), {levels[level][2]} mV at "
                     f"{levels[level][3]}" for level in LEVELS] + [f"{total:.2f} (at most 3.0)"])
    return lines + table(["rail", "slice drop (%)", "top drop (%)", f"sum at {POWER_FACTOR} times (%)"], rows)


def replace(text, name, lines):
    begin = f".. generated figures: {name}"
    end = f".. end of generated figures: {name}"
    pattern = re.compile(rf"^{re.escape(begin)}.*?\n(.*?)^{re.escape(end)}$", re.S | re.M)
    if not pattern.search(text):
        raise Unparsed(f"no block {name} in the document")
    head = f"{begin} (scripts/handoff_figures.py, make integration-figures); do not edit\n\n"
    return pattern.sub(lambda match: head + "\n".join(lines) + "\n\n" + end, text, count=1)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("document")
    args = parser.parse_args(argv[1:])
    try:
        layouts = {"pcd_slice": read_def(args.slice_def), "pcd_top": read_def(args.top_def, masters={"pcd_slice"})}
        reports = {}
        for level in LEVELS:
            with open(os.path.join(args.signoff, level, "report.json")) as handle:
                reports[level] = json.load(handle)
            layout_def = args.slice_def if level == "pcd_slice" else args.top_def
            if reports[level]["inputs"].get(f"build/{level}/6_final.def") != sha256(layout_def):
                raise Unparsed(f"{layout_def} is not the layout that the {level} report judged")
        with open(args.bumps, "rb") as handle:
            bumps = tomllib.load(handle)
        with open(args.document) as handle:
            text = handle.read()
        blocks = {
            "outline": outline(args.run, layouts, reports),
            "pins pcd_slice": pin_map(args.run, "pcd_slice", layouts["pcd_slice"]),
            "slices": placements(args.run, layouts["pcd_top"]),
            "pins pcd_top": pin_map(args.run, "pcd_top", layouts["pcd_top"]),
            "supply": supply(args.run, layouts, bumps),
            "clocks pcd_slice": clocks(args.run, "pcd_slice", reports["pcd_slice"]),
            "clocks pcd_top": clocks(args.run, "pcd_top", reports["pcd_top"]),
            "power": power(args.run, reports),
            "chains": chains(args.run, {"pcd_slice": args.slice_chains, "pcd_top": args.top_chains},
                             len(layouts["pcd_top"]["instances"])),
        }
        for name, lines in blocks.items():
            text = replace(text, name, lines)
    except (OSError, Unparsed, KeyError, ValueError) as error:
        print(f"handoff_figures: {error}")
        return 1
    with open(args.document, "w") as handle:
        handle.write(text)
    print(f"handoff_figures: {len(blocks)} tables of {args.document} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
