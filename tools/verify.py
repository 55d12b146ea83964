#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

SIMULATOR = "poppy"
EQUIVALENCE = "eqcheck"
REFERENCE = "gatesyn"

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_common import Items

# LEVELS
LEVELS = {
    "encap_lane": {"design": "designs/encap_lane.json", "boxes": ["fakeram_256x128"]},
    "tunnel_table": {"design": "designs/tunnel_table.json", "boxes": ["fakeram_256x128"]},
    "capstan_encap": {"design": "design.json", "boxes": ["fakeram_256x128", "encap_lane", "tunnel_table"]},
}
SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK = "clk"


class CheckError(Exception):
    pass


def design_files(design, prefix=""):
    with open(os.path.join(ROOT, design)) as stream:
        files = json.load(stream)["files"]
    return [os.path.join(prefix, name) if prefix else name for name in files]


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as stream:
        stream.write("# " + " ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            stream.write(f"\nverify: stopped after {timeout} s\n")
            return None
        except OSError as error:
            stream.write(f"\nverify: {error}\n")
            return None
    return result.returncode


def fresh_folder(path):
    if os.path.isdir(path):
        shutil.rmtree(path)
    os.makedirs(path)


def cell_libraries(platform, flavours):
    libraries = []
    for flavour in flavours:
        for group, suffix in (("AO", ".lib.gz"), ("INVBUF", ".lib.gz"), ("OA", ".lib.gz"),
                              ("SIMPLE", ".lib.gz"), ("SEQ", ".lib")):
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*{suffix}")
            if len(found) != 1:
                raise CheckError(f"{len(found)} SS views of {group} {flavour} in {platform}")
            libraries.append(found[0])
    sram = f"{platform}/lib/NLDM/fakeram_256x128.lib"
    if not os.path.isfile(sram):
        raise CheckError(f"no SRAM view {sram}")
    return libraries + [sram]


def cell_models(platform, all_groups=False):
    models = []
    for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA") if all_groups else ("SEQ",):
        found = glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_{group}_RVT_*.v")
        if len(found) != 1:
            raise CheckError(f"{len(found)} {group} cell models in {platform}/verilog/stdcell")
        models += found
    return models


# The kit's SRAM model ORs each write into the old word, which stays unknown
# from power-up. A run-time copy whose writes replace the word is used instead.
def kit_sram(platform, folder):
    source = f"{platform}/verilog/fakeram_256x128.v"
    with open(source) as stream:
        text = stream.read()
    fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        raise CheckError(f"the OR write of {source} was not found, so its model cannot be corrected")
    target = os.path.join(folder, "fakeram_256x128.v")
    with open(target, "w") as stream:
        stream.write(fixed)
    return target


# FOUR-STATE SIMULATION

def four_state(args):
    out = os.path.abspath(args.out)
    fresh_folder(out)
    prefix = ""
    if args.fault:
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(out, "rtl"))
        with open(os.path.join(ROOT, args.fault)) as patch:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", out], stdin=patch)
        if applied.returncode != 0:
            raise CheckError(f"{args.fault} does not apply")
        prefix = out
    with open(os.path.join(out, "files.f"), "w") as stream:
        stream.write("\n".join(design_files("design.json", prefix)) + "\n")
    command = [SIMULATOR, "sim", "-f", os.path.join(out, "files.f"), kit_sram(args.platform, out),
               "-v", cell_models(args.platform)[0], "tb/four_state_tb.sv", "--top", "four_state_tb",
               "-nospecify", "--timescale", "1ns/1ps", "--threads", str(args.threads), "--seed", "1"]
    log = os.path.join(out, "sim.log")
    status = run(command, log, args.timeout, cwd=ROOT)
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith(("PASS", "FAIL"))]
    for line in lines[:24]:
        print(line)
    if status is None:
        raise CheckError(f"the simulator did not finish, see {log}")
    if status == 0 and any(line.startswith("PASS four-state") for line in lines):
        return "pass"
    if status != 0 and any(line.startswith("FAIL four-state") for line in lines):
        return "fail"
    raise CheckError(f"the simulator ended with {status} and no verdict of the bench, see {log}")


# EQUIVALENCE

def last_database(level, stages):
    present = [(stage, f"build/{level}/{stage}.odb") for stage in stages
               if os.path.isfile(os.path.join(ROOT, f"build/{level}/{stage}.odb"))]
    if not present:
        raise CheckError(f"no database of {level} among stages {', '.join(stages)}")
    stage, database = present[-1]
    newest = os.path.getmtime(os.path.join(ROOT, database))
    for earlier, path in present[:-1]:
        if os.path.getmtime(os.path.join(ROOT, path)) > newest:
            raise CheckError(f"{path} is newer than {database}, so the {stage} stage is out of date")
    return stage, database


def write_netlist(args, database, netlist):
    print(f"{args.check} {args.level}: netlist of {database}")
    environment = dict(os.environ, LAYOUT_DB=os.path.join(ROOT, database), LAYOUT_NETLIST=netlist)
    log = os.path.join(os.path.dirname(netlist), "netlist.log")
    status = run([args.layout, "-no_init", "-threads", str(args.threads), "-exit", "scripts/write_netlist.tcl"],
                 log, 600, cwd=ROOT, env=environment)
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"no netlist written from {database}, see {log}")
    return netlist


def equivalence_job(top, libraries, budget, threads):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    return "\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{CLOCK}']",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "budget_rss_gb: 7",
        "",
    ])


def equivalence(args):
    level = LEVELS[args.level]
    out = os.path.abspath(args.out)
    fresh_folder(out)
    os.makedirs(os.path.join(out, "in"))
    started = time.time()

    stage, database = last_database(args.level, args.stages.split())
    netlist = write_netlist(args, database, os.path.join(out, f"{stage}.v"))

    copy = [sys.executable, "scripts/netlist_copy.py", netlist,
            os.path.join(out, "in/net.v"), "--remove-port", SCAN_OUTPUT, "--scan-enable", SCAN_ENABLE]
    if subprocess.run(copy, cwd=ROOT).returncode != 0:
        raise CheckError("the netlist could not be prepared")
    if args.fault_gate is not None:
        fault = [sys.executable, "scripts/netlist_fault.py", os.path.join(out, "in/net.v"),
                 os.path.join(out, "in/net.v"), "--gate", str(args.fault_gate)]
        if subprocess.run(fault, cwd=ROOT).returncode != 0:
            raise CheckError("the gate fault could not be placed")

    libraries = cell_libraries(args.platform, args.flavours.split())
    command = [REFERENCE, "ref", "--top", args.level]
    for library in libraries:
        command += ["--lib", library]
    for box in level["boxes"]:
        command += ["--blackbox", box]
    command += ["--remove-port", SCAN_OUTPUT, "--findings", os.path.join(out, "in/ref.findings"),
                "-o", os.path.join(out, "in/ref.v")] + design_files(level["design"])
    if run(command, os.path.join(out, "reference.log"), 600, cwd=ROOT) != 0:
        raise CheckError(f"no reference written, see {out}/reference.log")

    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write(equivalence_job(args.level, libraries, args.budget, args.threads))
    # The checker refuses paths through links, and build/ is one.
    real = os.path.realpath(out)
    status = run([EQUIVALENCE, "--config", "job.yaml"], os.path.join(real, "run.log"), args.budget + 120, cwd=real)
    verdict = "no verdict"
    with open(os.path.join(real, "run.log")) as stream:
        for line in stream:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"equiv {args.level}: {verdict[:600]}")
    print(f"equiv {args.level}: exit {status} after {time.time() - started:.0f} s")
    if status == 0:
        return "pass"
    if status == 1:
        return "fail"
    raise CheckError(f"the equivalence checker gave no answer (exit {status}), see {real}/run.log")


# SCAN SHIFT SIMULATION

def scan_shift(args):
    out = os.path.abspath(args.out)
    fresh_folder(out)
    started = time.time()

    report = f"build/{args.level}/scan_chains.json"
    if not os.path.isfile(report):
        raise CheckError(f"no chain report {report}")
    with open(report) as stream:
        chains = json.load(stream)
    source = chains.get("database", "")
    if os.path.isfile(source) and os.path.getmtime(source) > os.path.getmtime(report):
        raise CheckError(f"{source} is newer than the chain report {report}")
    stage, database = last_database(args.level, args.stages.split())
    netlist = write_netlist(args, database, os.path.join(out, f"{stage}.v"))

    if args.cut:
        chain = chains["chains"][len(chains["chains"]) // 2]
        flop = chain["stages"][len(chain["stages"]) // 2]["flop"].replace("\\", "")
        cut = [sys.executable, "scripts/netlist_fault.py", netlist, os.path.join(out, "cut.v"), "--cut", flop]
        if subprocess.run(cut, cwd=ROOT).returncode != 0:
            raise CheckError("the chain could not be cut")
        netlist = os.path.join(out, "cut.v")

    bench = [sys.executable, "scripts/scan_bench.py", "--report", report, "--netlist", netlist,
             "--top", args.level, "--out", os.path.join(out, "bench")]
    boxes = [box for box in LEVELS[args.level]["boxes"] if box in LEVELS]
    if boxes:
        command = [REFERENCE, "ports"] + [word for box in boxes for word in ("--top", box)]
        command += ["-o", os.path.join(out, "boxes.json")] + design_files(LEVELS[args.level]["design"])
        if run(command, os.path.join(out, "boxes.log"), 300, cwd=ROOT) != 0:
            raise CheckError(f"no ports of {', '.join(boxes)}, see {out}/boxes.log")
        bench += ["--stubs", os.path.join(out, "boxes.json")]
    if subprocess.run(bench, cwd=ROOT).returncode != 0:
        raise CheckError("no scan testbench written")

    folder = os.path.join(out, "bench")
    sources = [os.path.join(folder, name) for name in ("scan_flops.v", "stubs.v", "netlist.v", "scan_shift_tb.sv")
               if os.path.isfile(os.path.join(folder, name))]
    libraries = []
    for model in cell_models(args.platform, all_groups=True) + ["tb/cells/fakeram_256x128.sv"]:
        libraries += ["-v", model]
    command = [SIMULATOR, "sim"] + sources + libraries + [
        "--top", "scan_shift_tb", "-nospecify", "--timescale", "1ns/1ps",
        "--threads", str(args.threads), "--build-threads", str(args.threads), "--seed", "1"]
    log = os.path.join(out, "sim.log")
    status = run(command, log, args.timeout, cwd=ROOT)
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith(("PASS", "FAIL"))]
    for line in lines[:24]:
        print(line)
    print(f"scan-shift {args.level}: exit {status} after {time.time() - started:.0f} s")
    if status is None:
        raise CheckError(f"the simulator did not finish, see {log}")
    if status == 0 and any(line.startswith("PASS scan-shift") for line in lines):
        return "pass"
    if status != 0 and any(line.startswith("FAIL scan-shift") for line in lines):
        return "fail"
    raise CheckError(f"the simulator ended with {status} and no verdict of the bench, see {log}")


# ENTRY

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=3)
    commands = parser.add_subparsers(dest="check", required=True)

    four = commands.add_parser("four-state")
    four.add_argument("--out", required=True)
    four.add_argument("--fault", help="patch applied to a copy of rtl/; the check must then fail")
    four.add_argument("--timeout", type=int, default=300)

    equiv = commands.add_parser("equiv")
    equiv.add_argument("--level", choices=sorted(LEVELS), required=True)
    equiv.add_argument("--out", required=True)
    equiv.add_argument("--layout", required=True, help="the layout database tool")
    equiv.add_argument("--stages", default="floorplan place cts grt route final", help="flow order")
    equiv.add_argument("--flavours", default="RVT LVT SLVT")
    equiv.add_argument("--budget", type=int, default=300)
    equiv.add_argument("--fault-gate", type=int, help="swap one gate; the check must then fail")

    scan = commands.add_parser("scan-shift")
    scan.add_argument("--level", choices=sorted(LEVELS), required=True)
    scan.add_argument("--out", required=True)
    scan.add_argument("--layout", required=True, help="the layout database tool")
    scan.add_argument("--stages", default="floorplan place cts grt route final", help="flow order")
    scan.add_argument("--timeout", type=int, default=600)
    scan.add_argument("--cut", action="store_true", help="cut one chain link; the check must then fail")

    args = parser.parse_args()
    os.chdir(ROOT)
    items = Items(os.environ.get("CHECK_ITEMS"))
    handlers = {"four-state": four_state, "equiv": equivalence, "scan-shift": scan_shift}
    expect_failure = bool(getattr(args, "fault", None) or getattr(args, "cut", None)) \
        or getattr(args, "fault_gate", None) is not None
    try:
        result = handlers[args.check](args)
    except CheckError as error:
        print(f"FAIL {args.check}: {error}")
        result = "broken"
    if expect_failure:
        # Only a definite finding counts, never a check that could not run.
        caught = result == "fail"
        print(f"{args.check}: the fault was {'caught' if caught else 'not caught'}")
        sys.exit(0 if caught else 1)
    print(f"{args.check}: {'PASS' if result == 'pass' else 'FAIL'}")
    items.add("verdict", {"pass": "PASS", "fail": "FAIL"}.get(result, "ERROR"))
    items.write()
    sys.exit(0 if result == "pass" else 1)


if __name__ == "__main__":
    main()
