#!/usr/bin/env python3
# ============================================================================
# flat_tables.py
# Flat timing results as tables, and their check
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# The plan's limit on the spread of clock arrival at flops across the cluster
SPREAD_LIMIT_PS = 100.0

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
CHECKS = {"ss": ("setup", "hold"), "ff": ("hold",)}

# OpenDB names of the DEF orientations
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class FlatError(Exception):
    pass


class TimingPath:
    def __init__(self, slack, clock, start, end):
        self.slack = slack
        self.clock = clock
        self.start = start
        self.end = end


class Session:
    def __init__(self, file):
        self.file = file
        self.corner = None
        self.mode = None
        self.inputs = {}
        self.sources = {}
        self.tiles = []
        self.annotation = {}
        self.slack = {}
        self.crossing = {}
        self.arrivals = {}
        self.unclocked = None
        self.tile_clock = {}
        self.boundary = {}
        self.budgets = {}
        self.ended = False


def number(text, file, line_number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise FlatError(f"{file}:{line_number}: {text!r} is not a number")
    return value


def count(text, file, line_number):
    if not re.fullmatch(r"\d+", text):
        raise FlatError(f"{file}:{line_number}: {text!r} is not a count")
    return int(text)


# ============================================================================
# Session files
# ============================================================================

FIELDS = {"session": 3, "input": 3, "source": 3, "tile": 2, "annotation": 6,
          "slack": (4, 7), "crossing": (4, 7), "arrival": 6, "unclocked": 2, "tile_clock": 3, "boundary": 5,
          "budget": 4, "end": 1}


def read_session(file):
    session = Session(file)
    try:
        lines = Path(file).read_text().splitlines()
    except OSError as error:
        raise FlatError(f"{file}: {error.strerror}")

    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        keyword = fields[0]
        wanted = FIELDS.get(keyword)
        if session.ended or wanted is None or len(fields) not in (wanted if isinstance(wanted, tuple) else (wanted,)):
            raise FlatError(f"{file}:{line_number}: cannot read this line: {line!r}")

        if keyword == "session":
            session.corner, session.mode = fields[1:]
            if session.corner not in CORNERS or session.mode not in MODES:
                raise FlatError(f"{file}:{line_number}: unknown corner or mode: {line!r}")
        elif keyword == "input":
            session.inputs[fields[1]] = fields[2]
        elif keyword == "source":
            session.sources[fields[1]] = fields[2]
        elif keyword == "tile":
            session.tiles.append(fields[1])
        elif keyword == "annotation":
            session.annotation[fields[1]] = tuple(count(text, file, line_number) for text in fields[2:])
        elif keyword in ("slack", "crossing"):
            part, check = fields[1:3]
            if check not in ("setup", "hold"):
                raise FlatError(f"{file}:{line_number}: unknown check {check!r}")
            table = session.slack if keyword == "slack" else session.crossing
            if len(fields) == 4:
                if fields[3] != "none":
                    raise FlatError(f"{file}:{line_number}: cannot read this line: {line!r}")
                table[(part, check)] = None
            else:
                slack = number(fields[3], file, line_number)
                table[(part, check)] = TimingPath(slack, *fields[4:])
        elif keyword == "arrival":
            clock, part, pin = fields[1:4]
            early = number(fields[4], file, line_number)
            late = number(fields[5], file, line_number)
            session.arrivals.setdefault(clock, {})[pin] = (part, early, late)
        elif keyword == "unclocked":
            session.unclocked = count(fields[1], file, line_number)
        elif keyword == "tile_clock":
            session.tile_clock[fields[1]] = number(fields[2], file, line_number)
        elif keyword == "boundary":
            tile, port, direction, figure = fields[1:]
            if direction not in ("input", "output"):
                raise FlatError(f"{file}:{line_number}: unknown direction {direction!r}")
            session.boundary[(tile, port)] = (direction, None if figure == "untimed" else number(figure, file, line_number))
        elif keyword == "budget":
            port, direction, figure = fields[1:]
            if direction not in ("input", "output"):
                raise FlatError(f"{file}:{line_number}: unknown direction {direction!r}")
            if port in session.budgets:
                raise FlatError(f"{file}:{line_number}: a second budget of {port}")
            session.budgets[port] = (direction, number(figure, file, line_number))
        elif keyword == "end":
            session.ended = True

    if not session.ended:
        raise FlatError(f"{file}: ends before its last line, so the run did not finish")
    if session.corner is None or not session.tiles or session.unclocked is None:
        raise FlatError(f"{file}: has no session, tile or unclocked line")
    if (session.corner, session.mode) == ("ss", "func"):
        for tile in session.tiles:
            if tile not in session.tile_clock or not any(key[0] == tile for key in session.boundary):
                raise FlatError(f"{file}: no boundary figures of {tile}")
        if not session.budgets or "tile_sdc" not in session.inputs:
            raise FlatError(f"{file}: no budget lines from the tile's constraints")
        for port, (direction, budget) in session.budgets.items():
            for tile in session.tiles:
                if (tile, port) not in session.boundary:
                    raise FlatError(f"{file}: {port} has a budget but no boundary figure in {tile}")
                if session.boundary[(tile, port)][0] != direction:
                    raise FlatError(f"{file}: {port} is an {direction} in the tile's constraints but not in {tile}")
    parts = session.tiles + ["cluster"]
    for part in parts:
        if part not in session.annotation:
            raise FlatError(f"{file}: no annotation line for {part}")
        for check in CHECKS[session.corner]:
            if (part, check) not in session.slack:
                raise FlatError(f"{file}: no {check} slack for {part}")
            if part != "cluster" and (part, check) not in session.crossing:
                raise FlatError(f"{file}: no {check} slack of the paths that cross {part}")
    return session


def read_sessions(files):
    sessions = {}
    for file in files:
        session = read_session(file)
        key = (session.corner, session.mode)
        if key in sessions:
            raise FlatError(f"{file}: a second session of {session.corner} {session.mode}")
        sessions[key] = session
    for corner in CORNERS:
        for mode in MODES:
            if (corner, mode) not in sessions:
                raise FlatError(f"no session of {corner} {mode} among {' '.join(files)}")
    tiles = {tuple(session.tiles) for session in sessions.values()}
    if len(tiles) != 1:
        raise FlatError("the sessions name different tile copies")
    return sessions


def parts_of(sessions):
    return next(iter(sessions.values())).tiles + ["cluster"]


def part_label(part):
    return "spine" if part == "cluster" else part


def midway(early, late):
    return (early + late) / 2


# ============================================================================
# Placement from the DEF
# ============================================================================

def read_orientations(def_file, tiles):
    found = {}
    component = ""
    inside = False
    try:
        with open(def_file) as handle:
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                component += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 component, re.S)
                if match and match.group(1) in tiles:
                    found[match.group(1)] = ORIENTATIONS.get(match.group(4), match.group(4))
                component = ""
    except OSError as error:
        raise FlatError(f"{def_file}: {error.strerror}")
    missing = [tile for tile in tiles if tile not in found]
    if missing:
        raise FlatError(f"{def_file}: no placement of {', '.join(missing)}")
    return found


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def slack_text(path):
    return "none" if path is None else f"{path.slack:.1f}"


def inputs_table(sessions):
    roles = [("tile_netlist", "Tile netlist"), ("tile_spef", "Tile parasitics (each copy)"),
             ("cluster_netlist", "Cluster netlist"), ("cluster_spef", "Cluster parasitics")]
    rows = []
    for role, label in roles:
        files = [sessions[(corner, "func")].inputs.get(role, "") for corner in CORNERS]
        for mode in MODES:
            for corner in CORNERS:
                if sessions[(corner, mode)].inputs.get(role, "") != files[CORNERS.index(corner)]:
                    raise FlatError(f"the {mode} and func sessions at {corner} read different {label.lower()}")
        rows.append([label] + files)
    source = {session.sources.get("cluster_spef", "") for session in sessions.values()}
    if len(source) != 1:
        raise FlatError("the sessions give different sources of the cluster's parasitics")
    text = ("Flat timing rests on the files below. Both levels are read as netlists, and each tile copy takes "
            "the tile's parasitics by its instance path.\n\n")
    text += rst_table(["Input", "SS", "FF"], rows)
    source = source.pop()
    if source:
        text += f"\n\nThe cluster's parasitics are {source}.\n"
    else:
        text += "\n"
    return text


def annotation_table(sessions):
    rows = []
    for part in parts_of(sessions):
        nets, absent, idle, untimed = sessions[("ss", "func")].annotation[part]
        untimed_by_mode = [sessions[("ss", mode)].annotation[part][3] for mode in MODES]
        rows.append([part_label(part), nets, absent, idle] + untimed_by_mode)
    text = ("Every timed driver of each part has parasitics that reach all its loads. Drivers without a load, "
            "and drivers that carry no arrival in a mode, are counted apart below from the SS sessions.\n\n")
    return text + rst_table(["Part", "Nets", "Missing", "No load", "Untimed, func", "Untimed, shift"], rows) + "\n"


def slack_table(sessions, orientations):
    header = ["Placement", "Orientation"]
    columns = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS[corner]:
                header.append(f"{mode} {corner.upper()} {check}")
                columns.append((mode, corner, check))
    rows = []
    for part in parts_of(sessions):
        row = [part_label(part), orientations.get(part, "-")]
        for mode, corner, check in columns:
            row.append(slack_text(sessions[(corner, mode)].slack[(part, check)]))
        rows.append(row)
    text = ("The worst slack of each placement is listed below in ps. A path counts for each tile copy that it "
            "starts in, ends in or passes through, and the spine's row holds the paths that touch no copy.\n\n")
    return text + rst_table(header, rows) + "\n"


# Columns of the per-placement slack table, func
PLACEMENT_COLUMNS = [("ss", "setup"), ("ss", "hold"), ("ff", "hold")]


def placement_rows(sessions, orientations):
    header = ["Placement", "Orientation"]
    for corner, check in PLACEMENT_COLUMNS:
        header += [f"{corner.upper()} {check} all", f"{corner.upper()} {check} crossing"]
    rows = []
    for tile in parts_of(sessions)[:-1]:
        row = [tile, orientations.get(tile, "-")]
        for corner, check in PLACEMENT_COLUMNS:
            session = sessions[(corner, "func")]
            row += [slack_text(session.slack[(tile, check)]), slack_text(session.crossing[(tile, check)])]
        rows.append(row)
    return rst_table(header, rows)


def crossing_table(sessions, orientations):
    text = ("The worst slack of the paths that cross each copy's pins, into the copy, out of it or through it, is "
            "listed below in ps beside the worst slack of all the placement's paths, in func.\n\n")
    return text + placement_rows(sessions, orientations) + "\n"


def clock_groups(session):
    """For each clock, the arrivals midway of each part and of all flops, by pin."""
    groups = {}
    for clock, pins in session.arrivals.items():
        by_part = {}
        for pin, (part, early, late) in pins.items():
            by_part.setdefault(part, {})[pin] = midway(early, late)
        groups[clock] = by_part
    return groups


def spread_of(times):
    earliest = min(times, key=times.get)
    latest = max(times, key=times.get)
    return times[latest] - times[earliest], earliest, latest


def clock_table(sessions):
    order = parts_of(sessions)
    slow = clock_groups(sessions[("ss", "func")])
    fast = clock_groups(sessions[("ff", "func")])
    if sorted(slow) != sorted(fast):
        raise FlatError("the SS and FF sessions time different clocks")
    rows = []
    spreads = {}
    for clock in sorted(slow):
        parts = [part for part in order if part in slow[clock]]
        groups = [(part_label(part), slow[clock][part], fast[clock].get(part, {})) for part in parts]
        every_slow = {pin: time for part in parts for pin, time in slow[clock][part].items()}
        every_fast = {pin: time for part in parts for pin, time in fast[clock].get(part, {}).items()}
        groups.append(("cluster", every_slow, every_fast))
        for label, times_slow, times_fast in groups:
            if sorted(times_slow) != sorted(times_fast):
                raise FlatError(f"{clock} reaches different flops of {label} at SS and FF")
            row = [clock, label, len(times_slow)]
            for times in (times_slow, times_fast):
                spread, earliest, latest = spread_of(times)
                row += [f"{times[earliest]:.1f}", f"{times[latest]:.1f}", f"{spread:.1f}"]
            rows.append(row)
        spreads[clock] = (spread_of(every_slow)[0], spread_of(every_fast)[0])

    shift = {}
    for clock in sorted(slow):
        figures = []
        for corner in CORNERS:
            groups = clock_groups(sessions[(corner, "shift")]).get(clock, {})
            times = {pin: time for part in groups.values() for pin, time in part.items()}
            figures.append(spread_of(times)[0] if times else None)
        shift[clock] = tuple(figures)

    text = ("The clock arrival at the flops, midway between early and late, is listed below in ps for the func "
            f"mode. The spread (latest less earliest) across the cluster must stay within {SPREAD_LIMIT_PS:.0f} ps at "
            "SS and FF.\n\n")
    text += rst_table(["Clock", "Part", "Flops", "SS earliest", "SS latest", "SS spread",
                       "FF earliest", "FF latest", "FF spread"], rows)
    text += "\n\n"
    figures = [f"the spread of {clock} is {slow_spread:.1f} ps at SS and {fast_spread:.1f} ps at FF"
               for clock, (slow_spread, fast_spread) in spreads.items()]
    text += f"Across the cluster {', and '.join(figures)}. "
    same = all(None not in shift[clock] and all(abs(value - func) < 0.05 for value, func in zip(shift[clock], spreads[clock]))
               for clock in spreads)
    if same:
        text += "The shift mode gives the same spreads.\n"
    else:
        for clock, figures in shift.items():
            shown = [f"{value:.1f} ps" if value is not None else "no flops" for value in figures]
            text += f"In shift mode the spread of {clock} is {shown[0]} at SS and {shown[1]} at FF. "
        text = text.rstrip() + "\n"
    return text


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def budget_text(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"


def boundary_table(sessions):
    """Worst time used outside the copies, by port group, from the SS func session."""
    session = sessions[("ss", "func")]
    groups = {}
    for (tile, port), (direction, figure) in session.boundary.items():
        entry = groups.setdefault(port_group(port), {"direction": direction, "worst": None, "copy": "-",
                                                     "bits": set()})
        entry["bits"].add(port)
        if figure is not None and (entry["worst"] is None or figure > entry["worst"]):
            entry["worst"] = figure
            entry["copy"] = tile
    rows = []
    for name in sorted(groups, key=lambda group: (groups[group]["direction"], group)):
        entry = groups[name]
        worst = "untimed" if entry["worst"] is None else f"{entry['worst']:.1f}"
        budgets = [session.budgets[port][1] for port in entry["bits"] if port in session.budgets]
        rows.append([name, entry["direction"], len(entry["bits"]), worst, entry["copy"],
                     budget_text(budgets) if budgets else "none"])
    text = ("The time that the cluster uses outside the tile copies is listed below by port group, in ps from "
            "the copy's mean clock arrival at its flops, for the func mode at SS, with the budget that the tile's "
            f"constraints ({session.inputs['tile_sdc']}) give the group. An input's figure is its latest "
            "arrival at the copy's first cells, and an output's the time from the copy's driver to the capturing "
            "register with setup uncertainty. Untimed ports carry no arrival in func.\n\n")
    return text + rst_table(["Port group", "Direction", "Bits", "Worst outside", "Copy", "Budget"], rows) + "\n"


def write_arrivals(sessions, file):
    slow = sessions[("ss", "func")].arrivals
    fast = sessions[("ff", "func")].arrivals
    lines = ["# clock part pin ss_early ss_late ss_midway ff_early ff_late ff_midway (ps, func mode)"]
    for clock in sorted(slow):
        for pin, (part, early, late) in sorted(slow[clock].items(), key=lambda item: (item[1][0], item[0])):
            fast_part, fast_early, fast_late = fast[clock][pin]
            lines.append(f"{clock} {part_label(part)} {pin} {early:.2f} {late:.2f} {midway(early, late):.2f} "
                         f"{fast_early:.2f} {fast_late:.2f} {midway(fast_early, fast_late):.2f}")
    Path(file).write_text("\n".join(lines) + "\n")


def write_paths(sessions, file):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(corner, mode)]
            for check in CHECKS[corner]:
                for part in parts_of(sessions):
                    paths = [("", session.slack[(part, check)])]
                    if part != "cluster":
                        paths.append((" crossing", session.crossing[(part, check)]))
                    for label, path in paths:
                        if path is None:
                            lines.append(f"{mode} {corner} {check} {part_label(part)}{label}: no constrained path")
                        else:
                            lines.append(f"{mode} {corner} {check} {part_label(part)}{label}: {path.slack:.2f} ps on "
                                         f"{path.clock}, {path.start} to {path.end}")
    Path(file).write_text("\n".join(lines) + "\n")


def make_tables(arguments):
    sessions = read_sessions(arguments.sessions)
    orientations = read_orientations(arguments.def_file, parts_of(sessions)[:-1])
    text = "\n".join([inputs_table(sessions), annotation_table(sessions),
                      slack_table(sessions, orientations), crossing_table(sessions, orientations),
                      clock_table(sessions), boundary_table(sessions)])
    Path(arguments.tables).write_text(text)
    write_paths(sessions, arguments.paths)
    write_arrivals(sessions, arguments.arrivals)
    print(text)


def print_placements(arguments):
    sessions = read_sessions(arguments.sessions)
    print(placement_rows(sessions, read_orientations(arguments.def_file, parts_of(sessions)[:-1])))


# ============================================================================
# Check
# ============================================================================

def budget_check(session):
    # Time outside a copy is the boundary figure, in func at SS from the copy's mean clock arrival at its flops:
    # an input's latest arrival at the copy's first cells, and an output's period less setup uncertainty less
    # the required time at the copy's driver. The worst bit of each group is held to its own budget.
    groups = {}
    for port, (direction, budget) in session.budgets.items():
        groups.setdefault((port_group(port), direction), []).append(port)
    failures = []
    notes = []
    no_path = {}
    for (group, direction), ports in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        for tile in session.tiles:
            worst = None
            untimed = 0
            for port in ports:
                figure = session.boundary[(tile, port)][1]
                budget = session.budgets[port][1]
                if figure is None:
                    untimed += 1
                elif worst is None or figure - budget > worst[0] - worst[1]:
                    worst = (figure, budget, port)
            if worst is None:
                no_path.setdefault((group, direction), []).append(tile)
                continue
            if untimed:
                notes.append(f"budget: {tile} {group} {direction}: {untimed} of {len(ports)} bits have no path")
            figure, budget, port = worst
            if figure > budget:
                failures.append(f"budget: {tile} {group} {direction} {figure:.2f} ps, over its budget of "
                                f"{budget:.2f} ps ({port})")
    for (group, direction), tiles in no_path.items():
        budgets = [session.budgets[port][1] for port in groups[(group, direction)]]
        notes.append(f"budget: {group} {direction} has no path in {', '.join(tiles)} (budget {budget_text(budgets)} "
                     f"ps, not compared)")
    compared = len(groups) * len(session.tiles) - sum(len(tiles) for tiles in no_path.values())
    notes.insert(0, f"budget: {len(groups)} port groups with a budget in {session.inputs['tile_sdc']}, "
                    f"{compared} of {len(groups) * len(session.tiles)} group placements compared")
    return failures, notes


def check(arguments):
    sessions = read_sessions(arguments.sessions)
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            session = sessions[(corner, mode)]
            for check_name in CHECKS[corner]:
                for part in parts_of(sessions):
                    path = session.slack[(part, check_name)]
                    if path is None:
                        failures.append(f"slack: {part_label(part)} {mode} {corner} {check_name}: no constrained path")
                    elif path.slack < 0:
                        failures.append(f"slack: {part_label(part)} {mode} {corner} {check_name} {path.slack:.2f} ps "
                                        f"({path.start} to {path.end})")
            if session.unclocked:
                failures.append(f"unclocked: {mode} {corner}: {session.unclocked} flops reached by no clock")
            if not session.arrivals:
                failures.append(f"spread: {mode} {corner}: no clock reaches a flop")
            for clock, groups in clock_groups(session).items():
                times = {pin: time for part in groups.values() for pin, time in part.items()}
                spread, earliest, latest = spread_of(times)
                if spread > SPREAD_LIMIT_PS:
                    failures.append(f"spread: {clock} {mode} {corner} {spread:.1f} ps, over the limit of "
                                    f"{SPREAD_LIMIT_PS:.0f} ps (earliest {earliest} at {times[earliest]:.1f}, "
                                    f"latest {latest} at {times[latest]:.1f})")
    budget_failures, notes = budget_check(sessions[("ss", "func")])
    failures += budget_failures
    source = sessions[("ss", "func")].sources.get("cluster_spef")
    if source:
        print(f"flat-check: the cluster's parasitics are {source}")
    for note in notes:
        print(f"flat-check: {note}")
    for failure in failures:
        print(f"flat-check: {failure}")
    if failures:
        print(f"flat-check: FAIL, {len(failures)} findings")
        return 1
    print("flat-check: PASS, no negative slack, every spread within "
          f"{SPREAD_LIMIT_PS:.0f} ps and every compared port group within its budget in {len(sessions)} sessions")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables")
    tables.add_argument("--def", dest="def_file", required=True)
    tables.add_argument("--tables", required=True)
    tables.add_argument("--paths", required=True)
    tables.add_argument("--arrivals", required=True)
    tables.add_argument("sessions", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("sessions", nargs="+")
    placements = commands.add_parser("placements", help="print the per-placement slack table, all and crossing paths")
    placements.add_argument("--def", dest="def_file", required=True)
    placements.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "tables":
            make_tables(arguments)
            return 0
        if arguments.command == "placements":
            print_placements(arguments)
            return 0
        return check(arguments)
    except FlatError as error:
        print(f"flat: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
