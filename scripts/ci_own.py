#!/usr/bin/env python3
import argparse
import os
import shutil
import signal
import subprocess
import sys

from pending import judge, read_items, read_rows, verdict


def run(command, timeout):
    """The command's exit status, or None after the time-out."""
    try:
        # The descriptors stay open for the jobs of a recursive make.
        process = subprocess.Popen(command, start_new_session=True, close_fds=False)
    except OSError as error:
        print(f"ci_own: {error}")
        return 127
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        return None


def main():
    parser = argparse.ArgumentParser(usage="%(prog)s CHECK --items FOLDER [options] -- COMMAND",
                                     description="Runs one own check and compares the items that it failed "
                                     "with the rows of signoff/pending keyed CHECK:ITEM.")
    parser.add_argument("check")
    parser.add_argument("--items", required=True, help="the folder into which the check writes its items")
    parser.add_argument("--parts", default="", help="the items files that a whole run writes, without .tsv; "
                        "by default one named after the check")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        parser.error("no command after --")
    args = parser.parse_args(words[:words.index("--")])
    command = words[words.index("--") + 1:]
    check = args.check

    shutil.rmtree(args.items, ignore_errors=True)
    os.makedirs(args.items)
    status = run(command, args.timeout)

    # RESULTS
    failures = []
    if status is None:
        failures.append(f"{check}: stopped after {args.timeout} s")
    parts = args.parts.split() or [check]
    written = sorted(name[:-4] for name in os.listdir(args.items) if name.endswith(".tsv"))
    items = []
    for part in parts + [name for name in written if name not in parts]:
        path = os.path.join(args.items, part + ".tsv")
        if not os.path.exists(path):
            failures.append(f"{check}: no items from {part}, so it could not run")
            continue
        try:
            items += read_items(path)
        except (OSError, ValueError) as error:
            failures.append(f"{check}: {path}: {error}")
    failed = any(item.status in ("FAIL", "ERROR") for item in items)
    if status and not failed:
        failures.append(f"{check}: exit {status} and no failed item, so some part could not run")
    if status == 0 and failed:
        failures.append(f"{check}: exit 0 with failed items")

    # PENDING ROWS
    try:
        rows = read_rows(args.pending)
    except (OSError, ValueError) as error:
        print(f"CI FAIL {check}: cannot read {args.pending}: {error}")
        return 1
    lines, misses = judge(check, items, rows)
    return verdict(lines + [f"not accepted: {line}" for line in failures], failures + misses,
                   f"CI FAIL {check}: {len(failures) + len(misses)} not accepted",
                   f"CI PASS {check}: {len(items)} items, {sum(item.status == 'FAIL' for item in items)} failed and listed")


if __name__ == "__main__":
    sys.exit(main())
