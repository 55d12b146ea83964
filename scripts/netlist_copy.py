#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+)\s*;")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(\w+)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")


def strip_header(header, ports):
    head, _, body = header.partition("(")
    body = body.rsplit(")", 1)[0]
    kept = [name.strip() for name in body.split(",") if name.strip() and name.strip() not in ports]
    return head + "(" + ",\n    ".join(kept) + ");\n"


# The header, then the other lines and the instances of the one flat module.
def read_module(lines):
    header = ""
    in_header = False
    body = False
    items = []
    statement = None
    for line in lines:
        if not body:
            if line.startswith("module "):
                in_header = True
            if in_header:
                header += line
                body = ");" in line
            else:
                items.append(("line", line))
            continue
        if statement is not None:
            statement.append(line)
            if ";" in line:
                items.append(("instance", statement))
                statement = None
            continue
        match = STATEMENT.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            if ";" in line:
                items.append(("instance", [line]))
            else:
                statement = [line]
            continue
        items.append(("line", line))
    return header, items


def instance_parts(statement):
    text = "".join(statement)
    match = STATEMENT.match(text)
    return match.group(1), match.group(2), dict(PIN.findall(text))


# Scan flops become their plain twins once every SE pin is shown to follow the
# scan enable through buffers, because the scan enable is held at 0.
def plain_flops(items, scan_enable):
    drivers = {}
    for kind, item in items:
        if kind != "instance":
            continue
        cell, _, pins = instance_parts(item)
        repeater = REPEATER.match(cell)
        if repeater and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], repeater.group(1) in ("INV", "CKINV"))

    swapped = 0
    output = []
    for kind, item in items:
        if kind == "instance":
            cell, name, pins = instance_parts(item)
            flop = SCAN_FLOP.match(cell)
            if flop:
                net = pins.get("SE", "")
                inverted = False
                for _ in range(64):
                    if net == scan_enable or net not in drivers:
                        break
                    net, step = drivers[net]
                    inverted ^= step
                if net != scan_enable or inverted:
                    sys.exit(f"netlist_copy: SE of {name.strip()} does not follow {scan_enable}")
                edge = "H" if flop.group(1) == "H" else "L"
                connections = ", ".join(f".{pin}({pins[pin]})" for pin in ("CLK", "D", "QN") if pin in pins)
                output.append(("line", f" DFF{edge}QNx1_ASAP7_75t_{flop.group(2)} {name} ({connections});\n"))
                swapped += 1
                continue
        output.append((kind, item))
    return output, swapped


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist for the equivalence check.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[], help="output that becomes a wire")
    parser.add_argument("--scan-enable", help="held at 0, so scan flops can become their plain twins")
    args = parser.parse_args()
    ports = set(args.remove_port)

    with open(args.source) as stream:
        lines = stream.readlines()
    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1:
        sys.exit(f"netlist_copy: {args.source} holds {len(modules)} modules, expected one flat module")

    header, items = read_module(lines)
    swapped = 0
    if args.scan_enable:
        items, swapped = plain_flops(items, args.scan_enable)

    output = [strip_header(header, ports)]
    removed = set()
    dropped = 0
    for kind, item in items:
        if kind == "instance":
            _, _, pins = instance_parts(item)
            # instances without a single connection, such as taps and fillers
            if not pins and "()" in "".join(item).replace(" ", ""):
                dropped += 1
                continue
            output.extend(item)
            continue
        declaration = OUTPUT.match(item)
        if declaration and declaration.group(3) in ports:
            output.append(f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)};\n")
            removed.add(declaration.group(3))
            continue
        output.append(item)

    missing = ports - removed
    if missing:
        sys.exit(f"netlist_copy: no output port {', '.join(sorted(missing))} in {args.source}")

    with open(args.target, "w") as stream:
        stream.writelines(output)
    print(f"netlist_copy: {len(removed)} ports made internal, {dropped} unconnected instances dropped, "
          f"{swapped} scan flops made plain")


if __name__ == "__main__":
    main()
