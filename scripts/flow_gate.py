#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

from pending import Item, judge, read_rows, verdict

GATE_KEYS = ["placement_failed", "unplaced_instances", "macros_outside", "macro_overlaps",
             "floating_supply_pins", "routed", "unrouted_nets"]
SLACK_KEYS = ["setup_wns_ps", "hold_wns_ps"]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--gate", required=True, help="figures of the layout script")
    parser.add_argument("--summary", required=True, help="summary report of the stage")
    parser.add_argument("--routed", action="store_true", help="the stage must be routed")
    parser.add_argument("--drc", help="the router's violation report of the last detailed route")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    check = f"gate-{args.level}"

    for name, path in (("gate", args.gate), ("summary", args.summary), ("pending", args.pending)):
        if not pathlib.Path(path).exists():
            print(f"FLOW GATE FAIL {args.level}: {name} file {path} is missing")
            return 1
    gate = read_figures(pathlib.Path(args.gate))
    summary = read_figures(pathlib.Path(args.summary))

    # ITEMS
    # A count must be 0 and a slack at least 0. A line that is missing or
    # can't be read is an item that could not be judged.
    items = []

    def figure(name, text, parse, sense, unit):
        try:
            value = parse(text)
            if not math.isfinite(value):
                raise ValueError
        except (TypeError, ValueError):
            print(f"{check}: {name} reads '{text}'")
            items.append(Item(name, "ERROR"))
            return
        bad = value < 0 if sense == "min" else value > 0
        items.append(Item(name, "FAIL" if bad else "PASS", value, sense, 0, unit))

    for key in GATE_KEYS:
        if key == "routed":
            continue
        figure(key, gate.get(key), int, "max", "")
    if args.routed:
        if gate.get("routed") not in ("0", "1"):
            print(f"{check}: routed reads '{gate.get('routed')}'")
            items.append(Item("routed", "ERROR"))
        else:
            items.append(Item("routed", "PASS" if gate["routed"] == "1" else "FAIL"))
        if not args.drc or not pathlib.Path(args.drc).exists():
            print(f"FLOW GATE FAIL {args.level}: the router's violation report {args.drc} is missing")
            return 1
        violations = sum(1 for line in pathlib.Path(args.drc).read_text().splitlines()
                         if line.startswith("violation type:"))
        figure("router_drc", violations, int, "max", "")
    for key in SLACK_KEYS:
        figure(key, summary.get(key), float, "min", "ps")

    try:
        rows = read_rows(args.pending)
    except ValueError as error:
        print(f"FLOW GATE FAIL {args.level}: {error}")
        return 1
    lines, failures = judge(check, items, rows)
    return verdict(lines, failures, f"FLOW GATE FAIL {args.level}", f"FLOW GATE PASS {args.level}")


if __name__ == "__main__":
    sys.exit(main())
