#!/usr/bin/env python3
import argparse
import pathlib
import sys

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


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--gate", required=True, help="figures of the layout script")
    parser.add_argument("--summary", required=True, help="summary report of the stage")
    parser.add_argument("--routed", action="store_true", help="the stage must be routed")
    parser.add_argument("--drc", help="the router's violation report of the last detailed route")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failures = []
    waived = []
    listed = pending_keys(pathlib.Path(args.pending))

    def judge(item, bad, text):
        if not bad:
            return
        key = f"{args.level}-flow-{item}"
        (waived if key in listed else failures).append(f"{key}: {text}")

    for name, path in (("gate", args.gate), ("summary", args.summary)):
        if not pathlib.Path(path).exists():
            print(f"FLOW GATE FAIL {args.level}: {name} report {path} is missing")
            return 1
    gate = read_figures(pathlib.Path(args.gate))
    summary = read_figures(pathlib.Path(args.summary))

    for key in GATE_KEYS:
        if key not in gate:
            failures.append(f"{args.level}: the gate report has no line {key}")
    for key in SLACK_KEYS:
        if key not in summary:
            failures.append(f"{args.level}: the summary has no line {key}")
    if failures:
        print("\n".join(failures))
        print(f"FLOW GATE FAIL {args.level}")
        return 1

    for key in GATE_KEYS:
        if key == "routed":
            continue
        value = int(gate[key])
        judge(key, value != 0, f"{key} = {value}")
    if args.routed:
        judge("routed", gate["routed"] != "1", "the layout carries no signal wire")
        if not args.drc or not pathlib.Path(args.drc).exists():
            print(f"FLOW GATE FAIL {args.level}: the router's violation report {args.drc} is missing")
            return 1
        violations = sum(1 for line in pathlib.Path(args.drc).read_text().splitlines()
                         if line.startswith("violation type:"))
        judge("router_drc", violations != 0, f"router_drc = {violations}")
    for key in SLACK_KEYS:
        value = float(summary[key])
        judge(key, value < 0, f"{key} = {value}")

    for line in waived:
        print(f"listed in pending: {line}")
    for line in failures:
        print(f"not listed: {line}")
    if failures:
        print(f"FLOW GATE FAIL {args.level}")
        return 1
    print(f"FLOW GATE PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
