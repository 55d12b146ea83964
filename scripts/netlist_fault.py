#!/usr/bin/env python3
import argparse
import re
import sys

# cells swapped for a gate fault, pins alike
SWAPS = {
    "XOR2": "XNOR2",
    "XNOR2": "XOR2",
    "AND2": "OR2",
    "OR2": "AND2",
    "NAND2": "NOR2",
    "NOR2": "NAND2",
}

CELL = re.compile(r"^(\s*)([A-Z][A-Za-z0-9]*?)(x\w+_ASAP7_75t_\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def gate_fault(lines, index):
    seen = 0
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if not match or match.group(2) not in SWAPS:
            continue
        if seen == index:
            old = match.group(2) + match.group(3)
            new = SWAPS[match.group(2)] + match.group(3)
            lines[number] = line.replace(old, new, 1)
            return f"{match.group(5)}: {old} -> {new}"
        seen += 1
    sys.exit(f"netlist_fault: only {seen} gates of {', '.join(SWAPS)}")


def cut_fault(lines, instance):
    start = None
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match and match.group(5).lstrip("\\") == instance.lstrip("\\"):
            start = number
            break
    if start is None:
        sys.exit(f"netlist_fault: no instance {instance}")
    for number in range(start, len(lines)):
        if ".SI(" in lines[number]:
            lines[number] = re.sub(r"\.SI\([^)]*\)", ".SI()", lines[number])
            return f"{instance}: scan input cut"
        if ";" in lines[number]:
            break
    sys.exit(f"netlist_fault: {instance} has no SI pin")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one deliberate fault.")
    parser.add_argument("source")
    parser.add_argument("target")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--gate", type=int, metavar="N", help="swap the function of the Nth two-input gate")
    group.add_argument("--cut", metavar="INSTANCE", help="leave the scan input of INSTANCE open")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()
    if args.gate is not None:
        change = gate_fault(lines, args.gate)
    else:
        change = cut_fault(lines, args.cut)
    with open(args.target, "w") as stream:
        stream.writelines(lines)
    print(f"netlist_fault: {change}")


if __name__ == "__main__":
    main()
