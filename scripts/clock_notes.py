#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PARTITIONS = LANES + ["u_table"]
CORNERS = ["SS", "TT", "FF"]
SESSIONS = ["func_SS", "shift_SS", "func_FF", "shift_FF"]
DIRECTIONS = ["to_top", "from_top", "to_table", "from_table"]
SKEW_LIMIT_NAMES = ["skew overall"] + [f"skew in {name}" for name in PARTITIONS] + ["skew in top"]
INSERTION_NAMES = ["tap spread", "insertion, pin to tap", "insertion, tap to register",
                   "insertion, root to register",
                   "insertion, pin to register"]


class Unreadable(Exception):
    pass


# READING
def rows(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or lines[-1] != ["end"]:
        raise Unreadable(f"{path}: no closing row 'end', so the run that wrote it did not finish")
    return lines[:-1]


def number(text, path, row):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no number in row {' '.join(row)}")


def read_clock(path, corner):
    figures = {"taps": {}, "registers": {}, "groups": {}, "figures": {}}
    for row in rows(path):
        kind = row[0]
        if kind == "corner":
            if row[1] != corner:
                raise Unreadable(f"{path}: corner {row[1]} where {corner} was asked for")
        elif kind == "tap" and len(row) == 3:
            figures["taps"][row[1]] = number(row[2], path, row)
        elif kind == "registers" and len(row) == 5:
            figures["registers"][row[1]] = [number(value, path, row) for value in row[2:]]
        elif kind == "group" and len(row) == 7:
            figures["groups"][row[1]] = [number(value, path, row) for value in row[2:]]
        elif kind == "figure" and len(row) == 5:
            if row[4] == "unread":
                raise Unreadable(f"{path}: the clock report could not read '{row[1]}'")
            limit = None if row[3] == "-" else number(row[3], path, row)
            figures["figures"][row[1]] = (number(row[2], path, row), limit, row[4])
        elif kind != "count":
            raise Unreadable(f"{path}: unknown row {' '.join(row)}")
    missing = [name for name in PARTITIONS if name not in figures["taps"]]
    missing += [name for name in PARTITIONS + ["top"] if name not in figures["registers"]]
    missing += [name for name in INSERTION_NAMES + SKEW_LIMIT_NAMES if name not in figures["figures"]]
    if missing:
        raise Unreadable(f"{path}: no figure for {', '.join(missing)}")
    return figures


def read_flat(path, session):
    mode, corner = session.split("_")
    figures = {"paths": {}, "whole": {}}
    for row in rows(path):
        kind = row[0]
        if kind == "session":
            if row[1:3] != [mode, corner]:
                raise Unreadable(f"{path}: session {' '.join(row[1:3])} where {mode} {corner} was asked for")
            figures["stage"] = row[3]
        elif kind == "arrival" and len(row) == 4:
            figures["arrival"] = [number(value, path, row) for value in row[1:]]
        elif kind == "check" and len(row) == 4:
            figures["whole"][row[1]] = None if row[3] == "none" else number(row[3], path, row)
        elif kind == "path" and len(row) == 13:
            check, group = row[1], row[2]
            values = {"slack": number(row[3], path, row), "start": row[4], "end": row[5],
                      "launch": number(row[6], path, row), "capture": number(row[7], path, row),
                      "data": number(row[8], path, row), "common": row[9],
                      "common_launch": number(row[10], path, row), "common_capture": number(row[11], path, row),
                      "credit": number(row[12], path, row)}
            figures["paths"][(check, group)] = values
        else:
            raise Unreadable(f"{path}: unknown row {' '.join(row)}")
    checks = ["hold", "setup"] if corner == "SS" else ["hold"]
    missing = [f"{check} {group}" for check in checks for group in all_groups()
               if (check, group) not in figures["paths"]]
    if "arrival" not in figures or missing:
        raise Unreadable(f"{path}: no figure for {', '.join(missing) or 'the mean arrival'}")
    return figures


def read_branches(path):
    figures = {"partitions": {}, "branches": {}}
    for row in rows(path):
        kind = row[0]
        if kind == "die" and len(row) == 3:
            figures["die"] = [number(value, path, row) for value in row[1:]]
        elif kind == "keepout" and len(row) == 5:
            figures["keepout"] = [number(value, path, row) for value in row[1:]]
        elif kind == "branch_point" and len(row) == 4:
            figures.setdefault("points", []).append((row[1], number(row[2], path, row), number(row[3], path, row)))
            figures["point"] = figures["points"][0]
        elif kind == "partition" and len(row) == 8:
            figures["partitions"][row[1]] = [number(value, path, row) for value in row[3:]]
        elif kind == "branch" and len(row) == 7:
            figures["branches"][row[1]] = [number(value, path, row) for value in row[2:]]
        else:
            raise Unreadable(f"{path}: unknown row {' '.join(row)}")
    missing = [name for name in PARTITIONS
               if name not in figures["partitions"] or name not in figures["branches"]]
    missing += [name for name in ("die", "keepout", "point") if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no figure for {', '.join(missing)}")
    return figures


def copy(name):
    return name[2:]


def group_of(lane, direction):
    return {"to_top": f"{copy(lane)}_to_top", "from_top": f"top_to_{copy(lane)}",
            "to_table": f"{copy(lane)}_to_table", "from_table": f"table_to_{copy(lane)}"}[direction]


def all_groups():
    groups = ["lane_to_top", "top_to_lane", "lane_to_table", "table_to_lane", "top_to_table", "table_to_top"]
    return groups + [group_of(lane, direction) for lane in LANES for direction in DIRECTIONS]


# WRITING
def table(header, body):
    columns = list(zip(*([header] + body)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


def ps(value):
    return f"{value:.1f}"


def signed(value):
    return f"{value:+.1f}"


def level_name(name):
    if name in LANES:
        return f"lane {name[-1]}"
    return {"u_table": "table", "top": "top"}.get(name, name)


def group_name(group):
    words = ["lanes" if word == "lane" else re.sub(r"^lane(\d)$", r"lane \1", word) for word in group.split("_to_")]
    return " to ".join(words)


def para(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def bullet(text):
    return textwrap.wrap(text, 78, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False)


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def write(args, clock, flat, branches):
    lines = ["Clock arrival and cross-partition hold",
             "======================================", "",
             "Generated by ``make clock-notes`` (``scripts/clock_notes.py``, from",
             "``scripts/clock_report.tcl``, ``scripts/flat_timing.tcl`` and",
             "``scripts/clock_branches.tcl``). Edit the generator, not this file.", "",
             ]
    lines += para(f"Layouts of run {args.run}, figures taken at commit {args.commit}. The top is timed flat at its {flat['func_SS']['stage']} "
                  "stage with the partitions' routed netlists in place of their views, and every level with its own "
                  "extracted parasitics (one extraction for every corner). Derates of 5% on cells and nets, early "
                  "and late, stand for on-chip variation. Arrivals are the late ones, measured from the clock pin, "
                  "and the limits of the plan (Clock) apply at SS only.")

    # TAPS
    lines += section("Tap arrivals")
    lines += para("The H-tree ends in five taps, one on each partition's ``clk`` pin. A tap's arrival is that at "
                  "the first cells behind the pin.")
    body = [[level_name(name)] + [ps(clock[corner]["taps"][name]) for corner in CORNERS] for name in PARTITIONS]
    body.append(["spread"] + [ps(clock[corner]["figures"]["tap spread"][0]) for corner in CORNERS])
    lines += table(["tap", "SS (ps)", "TT (ps)", "FF (ps)"], body)
    lines += verdict_line(clock["SS"], ["tap spread"])

    # INSERTION
    lines += section("Insertion")
    lines += para("A partition's registers count from its tap, the top's from the root of the top's tree that "
                  "they hang on (``clock_root_*``). Each row gives the arrival at its start, the latest register "
                  "below the start, and the earliest and latest register from the pin.")
    for corner in CORNERS:
        groups = clock[corner]["groups"]
        body = []
        for name in PARTITIONS + sorted(name for name in groups if name not in PARTITIONS):
            start, count, early, late, mean = groups[name]
            body.append([f"``{name}``", f"{int(count):,}", ps(start), ps(late - start), f"{ps(early)} to {ps(late)}"])
        lines += [f"At {corner}:", ""]
        lines += table(["group", "registers", "pin to start", "start to register", "pin to register"], body)
    body = [[name] + [ps(clock[corner]["figures"][name][0]) for corner in CORNERS] +
            [limit_text(clock["SS"]["figures"][name])] for name in INSERTION_NAMES[1:]]
    lines += para("The largest of each, against the plan's split below a tap and, below a root of the top, "
                  "against the total insertion less that root's own arrival:")
    lines += table(["figure", "SS (ps)", "TT (ps)", "FF (ps)", "limit at SS"], body)

    # SKEW
    lines += section("Skew")
    lines += para("Skew is the spread of register arrivals over the whole block, within each partition and "
                  "among the top's own registers.")
    body = [[skew_name(name)] + [ps(clock[corner]["figures"][name][0]) for corner in CORNERS] +
            [limit_text(clock["SS"]["figures"][name])] for name in SKEW_LIMIT_NAMES]
    lines += table(["skew", "SS (ps)", "TT (ps)", "FF (ps)", "limit at SS"], body)
    body = [[level_name(name)] + [ps(clock[corner]["registers"][name][2]) for corner in CORNERS]
            for name in PARTITIONS + ["top"]]
    lines += para("Mean register arrival of each level, midway between early and late:")
    lines += table(["level", "SS (ps)", "TT (ps)", "FF (ps)"], body)

    # CROSS-PARTITION HOLD
    lines += section("Cross-partition hold")
    lines += para("Hold slack of the worst path in each direction between the levels, for every lane copy, with "
                  "8 ps of uncertainty. The top's side includes its ports, timed against their budgets.")
    rows_ = []
    for lane in LANES:
        for direction in DIRECTIONS:
            group = group_of(lane, direction)
            rows_.append([group_name(group)] + [signed(flat[session]["paths"][("hold", group)]["slack"])
                                                for session in SESSIONS])
    for group in ("top_to_table", "table_to_top"):
        rows_.append([group_name(group)] + [signed(flat[session]["paths"][("hold", group)]["slack"])
                                            for session in SESSIONS])
    lines += table(["path", "SS func", "SS shift", "FF func", "FF shift"], rows_)
    whole = [f"{session.replace('_', ' at ')} {signed(flat[session]['whole']['hold'])} ps" for session in SESSIONS]
    lines += para("The whole block's worst hold slack, for comparison, is " + ", ".join(whole) + ".")

    lines += section("Worst paths and their common clock path", "~")
    lines += para("The launch and capture columns give the clock's arrival at the two registers (early at "
                  "launch, late at capture). The common clock path ends at the last pin that both clock paths "
                  "share, and the credit is the pessimism given back there. Data is the delay from the launching "
                  "clock pin to the capturing register's input. A port's clock is that of its reference register.")
    for session in ("func_FF", "func_SS"):
        body = []
        for group in all_groups()[6:] + ["top_to_table", "table_to_top"]:
            path = flat[session]["paths"][("hold", group)]
            body.append([group_name(group), signed(path["slack"]), ps(path["data"]), ps(path["launch"]),
                         ps(path["capture"]), f"``{path['common']}``", ps(path["credit"])])
        lines += [f"Hold at {session.split('_')[1]}, function:", ""]
        lines += table(["path", "slack", "data", "launch", "capture", "common path ends at", "credit"], body)
        for mode in ("shift",):
            other = f"{mode}_{session.split('_')[1]}"
            same = all(flat[other]["paths"][("hold", group)] == flat[session]["paths"][("hold", group)]
                       for group in all_groups())
            corner = session.split("_")[1]
            if same:
                lines += para(f"In shift the worst hold paths at {corner} are the same, with the same figures.")
            else:
                lines += para(f"In shift some worst hold paths at {corner} differ, as the shift column above shows. "
                              f"They are in ``build/clock_notes/flat/hold_*_shift_{corner}.rpt``.")
    lines += ["The worst path of each direction at FF, by name:", ""]
    for group in ["lane_to_top", "top_to_lane", "lane_to_table", "table_to_lane", "top_to_table", "table_to_top"]:
        path = flat["func_FF"]["paths"][("hold", group)]
        lines += bullet(f"{group_name(group)} ({signed(path['slack'])} ps), from ``{path['start']}`` to "
                        f"``{path['end']}``")
    lines += [""]

    lines += known_risk(clock, flat, branches)

    lines += section("Not covered")
    lines += bullet("Flat timing runs at SS and FF only. The clock report runs at TT as well, without limits.")
    lines += bullet("One extraction serves every corner, and the SRAMs are timed from their abstract models.")
    lines += bullet("Variation is the flat 5% derate of the constraints, with no derate by depth or distance.")
    lines += bullet("Flat timing reads the top's constraints with every register of the block in view, so the "
                    "port delays count from the mean arrival of all registers, which the lanes' registers dominate. "
                    "The top's own sign-off counts them from its own registers, which arrive earlier (see the mean "
                    "arrivals under Skew). Paths from and to the top's ports are therefore timed here against a "
                    "later reference than in sign-off.")
    lines += [""]
    return lines


def limit_text(figure):
    value, limit, verdict = figure
    if limit is None:
        return "--"
    return f"{limit:.0f} ps, {verdict}" if limit == round(limit) else f"{limit:.1f} ps, {verdict}"


def verdict_line(corner, names):
    lines = []
    for name in names:
        value, limit, verdict = corner["figures"][name]
        lines += para(f"The {name} is {ps(value)} ps at SS, against a limit of {limit:.0f} ps ({verdict}).")
    return lines


def skew_name(name):
    if name == "skew overall":
        return "overall"
    level = name.replace("skew in ", "")
    return "among the top's registers" if level == "top" else f"within {level_name(level)}"


def table_start(branches):
    points = branches.get("points", [])
    if len(points) < 2:
        return ""
    return f", leaves the clock pin through its own buffer ``{points[1][0]}`` for the south strip,"


def known_risk(clock, flat, branches):
    keep = branches["keepout"]
    point_name, point_x, point_y = branches["point"]
    gaps = {name: branches["partitions"][name][4] for name in PARTITIONS}
    nearest = sorted(PARTITIONS, key=lambda name: gaps[name])[:2]
    lanes_from_point = [branches["branches"][lane][2] for lane in LANES]
    table_from_point = branches["branches"]["u_table"][2]
    taps = clock["SS"]["taps"]
    lines = section("Known risk: the partitions beside the keep-out")
    lines += para(f"The keep-out stands at the die's northeast corner (x = {ps(keep[0])} to {ps(keep[2])} um, "
                  f"y = {ps(keep[1])} to {ps(keep[3])} um). The partitions nearest it are the "
                  f"{level_name(nearest[0])} ({ps(gaps[nearest[0]])} um away) and {level_name(nearest[1])} "
                  f"({ps(gaps[nearest[1]])} um).")
    lines += para(f"The lanes' branches leave the tree's branch point ``{point_name}`` (x = {ps(point_x)} um) "
                  f"and run {ps(min(lanes_from_point))} to {ps(max(lanes_from_point))} um to their taps. The table's "
                  f"branch is off that symmetry{table_start(branches)} and runs {ps(table_from_point)} um, and its tap arrives at "
                  f"{ps(taps['u_table'])} ps at SS against {ps(min(taps[lane] for lane in LANES))} to "
                  f"{ps(max(taps[lane] for lane in LANES))} ps for the lanes.")
    lines += para("Lane 3 and the table carry the lookup round trip of lane 3, the request from the lane's "
                  "request register to the table's input register and the response back to the lane's response "
                  "register. The round trip stays 5 cycles in every case (RTL assertion), so the layout shows only "
                  "in the delays and margins of the two crossings.")
    body = []
    for name in PARTITIONS:
        cells, length, from_point, pin_x, pin_y = branches["branches"][name]
        body.append([level_name(name), ps(gaps[name]), ps(length), ps(from_point), f"{int(cells)}",
                     ps(clock["SS"]["taps"][name]), ps(clock["FF"]["taps"][name])])
    lines += para("Branches, measured along the straight runs between the trunk's cells:")
    lines += table(["partition", "to keep-out (um)", "pin to tap (um)", "branch point to tap (um)", "cells",
                    "tap SS (ps)", "tap FF (ps)"], body)
    body = []
    for lane in LANES:
        request = flat["func_SS"]["paths"][("setup", group_of(lane, "to_table"))]
        response = flat["func_SS"]["paths"][("setup", group_of(lane, "from_table"))]
        request_hold = flat["func_FF"]["paths"][("hold", group_of(lane, "to_table"))]
        response_hold = flat["func_FF"]["paths"][("hold", group_of(lane, "from_table"))]
        body.append([level_name(lane), ps(request["data"]), ps(response["data"]),
                     ps(request["data"] + response["data"]), signed(request["slack"]), signed(response["slack"]),
                     ps(request_hold["data"] + response_hold["data"])])
    lines += para("Round trip through the table, as the data delay (ps) of the worst setup path each way at SS "
                  "and of the worst hold path each way at FF:")
    lines += table(["lane", "request SS", "response SS", "sum SS", "setup request",
                    "setup response", "sum FF (hold)"], body)
    body = []
    for lane in LANES:
        body.append([level_name(lane)] + [signed(flat[session]["paths"][("hold", group_of(lane, direction))]["slack"])
                                          for session in ("func_SS", "func_FF") for direction in DIRECTIONS])
    lines += para("Hold margin (ps) of each lane under the 5% derates, in function mode:")
    lines += table(["lane", "to top SS", "from top SS", "to table SS", "from table SS",
                    "to top FF", "from top FF", "to table FF", "from table FF"], body)
    lines += risk_summary(flat)
    return lines


def risk_summary(flat):
    lines = []
    for direction, words in (("to_table", "to the table"), ("from_table", "from the table"),
                             ("to_top", "to the top"), ("from_top", "from the top")):
        slacks = {lane: flat["func_FF"]["paths"][("hold", group_of(lane, direction))]["slack"] for lane in LANES}
        order = sorted(LANES, key=lambda lane: slacks[lane])
        others = [slacks[lane] for lane in LANES if lane != "u_lane3"]
        rank = order.index("u_lane3") + 1
        place = {1: "the smallest", 2: "the second smallest", 3: "the third smallest", 4: "the largest"}[rank]
        lines += bullet(f"Lane 3's hold margin {words} at FF is {signed(slacks['u_lane3'])} ps, {place} of the "
                        f"four (the other lanes {signed(min(others))} to {signed(max(others))} ps).")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--clock", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--flat", nargs=4, required=True, metavar=tuple(SESSIONS))
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        clock = {corner: read_clock(path, corner) for corner, path in zip(CORNERS, args.clock)}
        flat = {session: read_flat(path, session) for session, path in zip(SESSIONS, args.flat)}
        branches = read_branches(args.branches)
        text = "\n".join(write(args, clock, flat, branches)).rstrip() + "\n"
    except Unreadable as error:
        print(f"clock_notes: cannot read {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"clock_notes: wrote {args.out} for run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
