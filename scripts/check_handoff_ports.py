import argparse
import os
import re
import sys

from check_common import Items, read_lines, unreadable as stop

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);")


def unreadable(text):
    stop("check_handoff_ports", text)


def rtl_ports(path):
    """Ports listed by the synthesis front end as 'input [437:0] scan_in'."""
    ports = {}
    module = None
    for line in read_lines("check_handoff_ports", path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "module" and len(fields) == 2:
            module = fields[1]
            continue
        match = re.fullmatch(r"(input|output|inout)\s+\[(-?\d+):(-?\d+)\]\s+(\S+)", line.strip())
        if not match or module is None:
            unreadable(f"{path}: the line '{line}'")
        ports[match.group(4)] = (match.group(1), int(match.group(2)), int(match.group(3)))
    if module is None or not ports:
        unreadable(f"{path}: no module with ports")
    return module, ports


def netlist(path):
    """Modules that the netlist defines, the ports of the first, and the count
    of instances of each cell name."""
    text = "\n".join(read_lines("check_handoff_ports", path))
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if not modules:
        unreadable(f"{path}: no module")
    body = text[text.index("module"):]
    if "endmodule" not in body:
        unreadable(f"{path}: no endmodule")
    body = body[:body.index("endmodule")]
    ports = {}
    for statement in body.split(";")[1:]:
        match = DECLARATION.match(statement + ";")
        if not match:
            if re.match(r"^\s*(wire|reg|assign|supply[01])\b", statement):
                continue
            break
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, int(msb) if msb else 0, int(lsb) if lsb else 0)
    cells = {}
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body, re.M):
        cells[cell] = cells.get(cell, 0) + 1
    return modules, ports, cells


def main():
    parser = argparse.ArgumentParser(description="Compares a netlist's ports with its RTL module's.")
    parser.add_argument("--rtl-ports", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", default="", help="CELL=COUNT,... instances the netlist must hold")
    args = parser.parse_args()

    items = Items(os.environ.get("CHECK_ITEMS"))
    module, expected = rtl_ports(args.rtl_ports)
    modules, found, cells = netlist(args.netlist)
    failed = 0

    def result(status, rule, text, item=None):
        nonlocal failed
        failed += status == "FAIL"
        print(f"{status:5} {module}/{rule:10} {text}")
        items.add(f"ports/{module}/{item or rule}", status)

    if modules != [module]:
        result("FAIL", "modules", f"{args.netlist} defines {', '.join(modules[:5])}; {module} alone expected")
    else:
        result("PASS", "modules", f"{args.netlist} defines {module} alone")

    faults = []
    for name, port in sorted(expected.items()):
        if name not in found:
            faults.append(f"{name} missing")
        elif found[name] != port:
            faults.append(f"{name} is {found[name][0]} [{found[name][1]}:{found[name][2]}], the RTL's {port[0]} [{port[1]}:{port[2]}]")
    faults += [f"{name} is not in the RTL" for name in sorted(set(found) - set(expected))]
    bits = sum(abs(msb - lsb) + 1 for _, msb, lsb in expected.values())
    if faults:
        result("FAIL", "ports", f"{len(faults)} faults, such as: {'; '.join(faults[:3])}")
    else:
        result("PASS", "ports", f"{len(expected)} ports of {bits} bits, as the RTL's")

    for item in filter(None, args.cells.split(",")):
        cell, count = item.split("=")
        seen = cells.get(cell, 0)
        if seen != int(count):
            result("FAIL", "cells", f"{seen} instances of {cell}, {count} expected", f"cells/{cell}")
        else:
            result("PASS", "cells", f"{seen} instances of {cell}", f"cells/{cell}")

    items.write()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
