"""Rows of signoff/pending, the list of open items, one line each: the key, then, for a slack miss,
what the row waives up to the first full stop, then the cause and attempts. What it waives is one or
more clauses joined by "; ", each naming the check, the floor in ps, the modes, the corners and the
ends, with "and" between modes or corners and ", " between ends:

    hold no worse than -0.05 ps in shift at ff on sym_ready[2] to g_lane[2].u_lane_fifo.count[1]
"""
import re

NUMBER = r"-?\d+(?:\.\d+)?"
WORDS = r"\w+(?: and \w+)*"
CLAUSE = re.compile(rf"(setup|hold) no worse than ({NUMBER}) ps in ({WORDS}) at ({WORDS}) "
                    rf"on (\S+ to \S+(?:, \S+ to \S+)*)")


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def pending_keys(path):
    return set(pending_rows(path))


def bare(name):
    """a register's name without the cell type that synthesis appends ($_DFF_P_ and the like)"""
    return re.sub(r"\$_\w+", "", name)


def waivers(path, key):
    """the clauses of the row KEY as (check, floor, modes, corners, ends), none when it is not listed;
    a listed row without them is an error, never a waiver of the whole check"""
    rows = pending_rows(path)
    if key not in rows:
        return []
    head = re.split(r"\.(?:\s|$)", rows[key], maxsplit=1)[0]
    clauses = []
    for text in head.split("; "):
        match = CLAUSE.fullmatch(text)
        if not match:
            raise ValueError(f"row {key} of {path} gives no figure and ends in '{text}'")
        check, floor, modes, corners, ends = match.groups()
        pairs = [tuple(bare(name) for name in end.split(" to ")) for end in ends.split(", ")]
        clauses.append((check, float(floor), modes.split(" and "), corners.split(" and "), pairs))
    return clauses


def unwaived(clauses, check, mode, corner, slack, ends=None):
    """why a miss is not waived, or None when it is; ENDS (start, end) is None for a mode's worst
    slack alone"""
    if not clauses:
        return "not listed"
    named = [clause for clause in clauses if clause[0] == check and mode in clause[2] and corner in clause[3]]
    if not named:
        return "in a mode or corner that its row does not name"
    if ends is not None:
        ends = (bare(ends[0]), bare(ends[1]))
        named = [clause for clause in named if ends in clause[4]]
        if not named:
            return "on an end that its row does not name"
    floor = min(clause[1] for clause in named)
    if slack < floor:
        return f"worse than the {floor:.2f} ps that its row allows"
    return None


def report_paths(text, name):
    """start, end, group, scene (where the report names one) and slack of each path of a timing
    report"""
    paths = []
    for line in text.splitlines():
        match = re.match(r"(Startpoint|Endpoint|Path Group|Mode|Corner): (\S.*)$", line)
        if match:
            field, value = match.groups()
            if field == "Startpoint":
                paths.append({})
            elif not paths:
                raise ValueError(f"{name}: '{line}' before the first path")
            paths[-1][field] = value.split()[0] if field in ("Startpoint", "Endpoint") else value.strip()
            continue
        match = re.match(rf"\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", line)
        if match:
            if not paths or "slack" in paths[-1]:
                raise ValueError(f"{name}: a slack without its path")
            paths[-1]["slack"] = float(match.group(1))
    for path in paths:
        if not {"Startpoint", "Endpoint", "Path Group", "slack"} <= set(path):
            raise ValueError(f"{name}: a path without its ends, group or slack")
    return paths


def hidden(paths):
    """groups (with their mode, where the report names one) in which every path shown fails, so
    that the report may leave failing ends out"""
    slacks = {}
    for path in paths:
        group = f"group {path['Path Group']}" + (f" of {path['Mode']}" if "Mode" in path else "")
        slacks.setdefault(group, []).append(path["slack"])
    return [group for group, values in slacks.items() if max(values) < 0]
