#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
BIT = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
UNCONNECTED = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")

# Scan flops of the kit, as the layout swaps them in. Their models here use a
# nonblocking update, because the clock reaches flops through buffers and gates
# in zero delay and a flop must not see its neighbour's new value.
FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= !(SE ? SI : D);
endmodule
"""
SCAN_CELLS = [f"SDFHx{size}_ASAP7_75t_R" for size in (1, 2, 3, 4)]


class ReportError(Exception):
    pass


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain + " "


def read_netlist(path, top):
    ports = {}
    flops = set()
    module = None
    lines = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
            if module == top:
                port = PORT.match(line)
                if port:
                    width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 0
                    ports[port.group(4)] = (port.group(1), width)
                flop = SCAN_FLOP.match(line)
                if flop:
                    flops.add(flop.group(2).strip().lstrip("\\"))
            if not UNCONNECTED.match(line):
                lines.append(FLAVOUR.sub("_ASAP7_75t_R", line))
    if not ports:
        raise ReportError(f"no module {top} in {path}")
    return ports, flops, lines


def chain_records(report, ports, flops, through=False):
    chains = report.get("chains")
    if not chains:
        raise ReportError("the report lists no chains")
    width = ports.get("scan_in", (None, 0))[1] or 0
    if width == 0 or ports.get("scan_out", (None, 0))[1] != width:
        raise ReportError("the netlist has no scan_in and scan_out of one width")

    records = []
    seen_flops = set()
    for chain in chains:
        scan_in = BIT.match(chain["scan_in"])
        scan_out = BIT.match(chain["scan_out"])
        if not scan_in or not scan_out or scan_in.group(1) != "scan_in" or scan_out.group(1) != "scan_out":
            raise ReportError(f"chain {chain.get('chain')}: ports {chain['scan_in']} and {chain['scan_out']}")
        stages = chain["stages"]
        if not stages or len(stages) != chain["length"]:
            raise ReportError(f"chain {chain['chain']}: {len(stages)} stages for a length of {chain['length']}")
        parity = []
        value = 0
        for stage in stages:
            name = stage["flop"].replace("\\", "")
            if name not in flops:
                raise ReportError(f"chain {chain['chain']}: {name} is not a scan flop of the netlist")
            if name in seen_flops:
                raise ReportError(f"chain {chain['chain']}: {name} stands in two chains")
            seen_flops.add(name)
            value ^= int(stage["inverts"])
            parity.append(value)
        if value ^ int(chain["output_inverted"]) != int(chain["inverted"]):
            raise ReportError(f"chain {chain['chain']}: stage inversions do not add up to the chain's")
        records.append({"input": int(scan_in.group(2)), "output": int(scan_out.group(2)),
                        "stages": [stage["flop"] for stage in stages], "parity": parity,
                        "inverted": int(chain["inverted"])})

    # Ports that no chain of this level uses pass to a partition, whose stand-in
    # holds one plain stage for each of its chains.
    if through:
        used = {record["input"] for record in records}
        for port in range(width):
            if port not in used:
                records.append({"input": port, "output": port, "stages": [], "parity": [],
                                "inverted": 0, "through": True})

    inputs = sorted(record["input"] for record in records)
    if inputs != list(range(width)):
        missing = sorted(set(range(width)) - set(inputs))
        raise ReportError(f"{width} scan inputs, chains missing or doubled at {missing[:10] or inputs[:10]}")
    if seen_flops != flops:
        raise ReportError(f"{len(flops - seen_flops)} scan flops of the netlist are in no chain")
    return records, width


def length(record):
    return len(record["stages"]) or 1


def bench(top, ports, records, width):
    longest = max(length(record) for record in records)
    cycles = 2 * longest + 8
    text = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
            f"  localparam int CHAINS = {len(records)};",
            f"  localparam int CYCLES = {cycles};",
            "  localparam int SNAPSHOTS = 16;                  // a swapped pair of stages shows in half of them", "",
            "  logic clk = 1'b0;",
            "  logic scan_en = 1'b0;",
            f"  logic [{width - 1}:0] scan_in = '0;",
            f"  wire [{width - 1}:0] scan_out;",
            "  int failures = 0;",
            "  int chain_failures [CHAINS] = '{default: 0};", ""]

    connections = []
    for name, (direction, bits) in ports.items():
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
    text += [f"  {top} dut (", ",\n".join(connections), "  );", "",
             "  always #0.5 clk = !clk;", ""]

    text.append("  // CHAINS")
    for index, record in enumerate(records):
        if not record["stages"]:
            continue
        text.append(f"  wire [{length(record) - 1}:0] state_{index};")
        for stage, name in enumerate(record["stages"]):
            text.append(f"  assign state_{index}[{stage}] = dut.{verilog_name(name)}.QN;")
    text.append("")
    text.append("  localparam int SCAN_INPUT [CHAINS] = '{" + ", ".join(str(r["input"]) for r in records) + "};")
    text.append("  localparam int SCAN_OUTPUT [CHAINS] = '{" + ", ".join(str(r["output"]) for r in records) + "};")
    text.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length(r)) for r in records) + "};")
    text.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(r["inverted"]) for r in records) + "};")
    for index, record in enumerate(records):
        if not record["stages"]:
            continue
        parity = "".join(str(bit) for bit in reversed(record["parity"]))
        text.append(f"  localparam bit [{len(parity) - 1}:0] PARITY_{index} = {len(parity)}'b{parity};")
    text.append("")

    text += """  function automatic bit pattern(int chain, int cycle);
    int unsigned mix = 32'(chain) * 32'h9E3779B1 ^ 32'(cycle) * 32'h85EBCA77;
    mix ^= mix >> 15;
    mix *= 32'h2C1B3C6D;
    mix ^= mix >> 13;
    return mix[0];
  endfunction

  function automatic void mismatch(int chain, string what, logic seen, logic expected);
    failures++;
    chain_failures[chain]++;
    if (chain_failures[chain] == 1) begin
      $display("FAIL scan-shift: chain %0d (scan_in[%0d] to scan_out[%0d]) %s: %b, expected %b",
               chain, SCAN_INPUT[chain], SCAN_OUTPUT[chain], what, seen, expected);
    end
  endfunction
""".splitlines()

    text += ["", "  function automatic void check_states(int last_edge);"]
    for index, record in enumerate(records):
        if not record["stages"]:
            continue
        text += [f"    for (int stage = 0; stage < {length(record)}; stage++) begin",
                 f"      logic expected = pattern({index}, last_edge - stage) ^ PARITY_{index}[stage];",
                 f"      if (state_{index}[stage] !== expected) begin",
                 f"        mismatch({index}, $sformatf(\"stage %0d QN\", stage), state_{index}[stage], expected);",
                 "      end",
                 "    end"]
    text.append("  endfunction")

    text += """
  // SHIFT
  // A bit driven before edge e reaches the scan output after edge e + LENGTH - 1.
  initial begin
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[SCAN_INPUT[chain]] = pattern(chain, 0);
    end
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = edge_index - (LENGTH[chain] - 1);
        if (first >= 0) begin
          automatic logic expected = pattern(chain, first) ^ INVERTED[chain];
          if (scan_out[SCAN_OUTPUT[chain]] !== expected) begin
            mismatch(chain, $sformatf("output after edge %0d", edge_index), scan_out[SCAN_OUTPUT[chain]], expected);
          end
        end
        scan_in[SCAN_INPUT[chain]] = pattern(chain, edge_index + 1);
      end
      if (edge_index >= CYCLES - SNAPSHOTS) begin
        check_states(edge_index);
      end
    end

    if (failures > 0) begin
      $display("FAIL scan-shift: %0d mismatches, the first of each chain shown", failures);
      $fatal(1, "scan shift check failed");
    end
    $display("PASS scan-shift: %0d chains shifted for %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule""".splitlines()
    return "\n".join(text) + "\n"


def stubs(modules):
    text = ["`timescale 1ns/1ps", ""]
    for name, module in modules.items():
        ports = module["ports"]
        shifts = {"clk", "scan_in", "scan_out"} <= set(ports)
        text.append(f"module {name} ({', '.join(ports)});")
        for port, description in ports.items():
            width = len(description["bits"])
            vector = f"[{width - 1}:0] " if width > 1 else ""
            kind = " reg" if shifts and port == "scan_out" else ""
            text.append(f"  {description['direction']}{kind} {vector}{port};")
        if shifts:
            text.append("  always @(posedge clk) scan_out <= scan_in;")
        text += ["endmodule", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a level's netlist.")
    parser.add_argument("--report", required=True, help="the flow's scan chain report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stubs", help="ports of the modules that stand as empty boxes, as JSON")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.report):
            raise ReportError(f"no chain report {args.report}")
        with open(args.report) as stream:
            report = json.load(stream)
        if report.get("design") != args.top:
            raise ReportError(f"the report is of {report.get('design')}, not {args.top}")
        ports, flops, lines = read_netlist(args.netlist, args.top)
        records, width = chain_records(report, ports, flops, through=bool(args.stubs))
    except (ReportError, KeyError, ValueError) as error:
        sys.exit(f"scan_bench: {error}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as stream:
        stream.writelines(lines)
    with open(os.path.join(args.out, "scan_flops.v"), "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n" + "\n".join(FLOP_MODEL.format(name=name) for name in SCAN_CELLS))
    if args.stubs:
        with open(args.stubs) as stream:
            modules = json.load(stream)["modules"]
        with open(os.path.join(args.out, "stubs.v"), "w") as stream:
            stream.write(stubs(modules))
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as stream:
        stream.write(bench(args.top, ports, records, width))
    own = [r for r in records if r["stages"]]
    print(f"scan_bench: {len(own)} chains, {len(flops)} flops, "
          f"{min(len(r['stages']) for r in own)} to {max(len(r['stages']) for r in own)} a chain")
    if len(own) < len(records):
        print(f"scan_bench: {len(records) - len(own)} ports pass to the partitions, one stand-in stage each; "
              "the partitions' own chains are flushed by their own runs")


if __name__ == "__main__":
    main()
