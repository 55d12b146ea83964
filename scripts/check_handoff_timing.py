import argparse
import os
import sys

from check_common import Items, read_lines, unreadable as stop


def unreadable(text):
    stop("check_handoff_timing", text)


def slacks(path):
    """{port: (direction, setup, hold)} and the minimum period."""
    ports = {}
    period = None
    for line in read_lines("check_handoff_timing", path):
        fields = line.split()
        try:
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2],) + tuple(None if value == "none" else float(value) for value in fields[3:])
            elif fields[0] == "period" and len(fields) == 2:
                period = float(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            unreadable(f"{path}: the line '{line}'")
    if not ports or period is None:
        unreadable(f"{path}: no ports or no period")
    return ports, period


def main():
    parser = argparse.ArgumentParser(description="Compares the timing model's port slacks with flat timing.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    items = Items(os.environ.get("CHECK_ITEMS"))
    flat, flat_period = slacks(args.flat)
    model, model_period = slacks(args.model)
    failed = 0

    # A figure is the model's largest error in ps. An item with nothing to
    # compare could not be judged.
    def result(status, rule, text, error=None, judged=True):
        nonlocal failed
        failed += status == "FAIL"
        print(f"{status:5} {rule + '/' + args.corner:12} {text}")
        if not judged:
            items.add(f"timing/{rule}/{args.corner}", "ERROR")
        elif error is None:
            items.add(f"timing/{rule}/{args.corner}", status)
        else:
            items.add(f"timing/{rule}/{args.corner}", status, f"{abs(error):.1f}", "max", args.tolerance, "ps")

    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        result("FAIL", "ports", f"{len(missing)} ports in one side only, such as {', '.join(missing[:3])}")
    else:
        result("PASS", "ports", f"{len(flat)} ports on both sides")

    for index, check in ((1, "setup"), (2, "hold")):
        worst = None
        faults = []
        timed = 0
        for port in sorted(set(flat) & set(model)):
            ours, theirs = flat[port][index], model[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                faults.append(f"{port} timed on one side only")
                continue
            timed += 1
            error = theirs - ours
            if worst is None or abs(error) > abs(worst[0]):
                worst = (error, port, ours, theirs)
            if abs(error) > args.tolerance:
                faults.append(f"{port} {theirs:+.1f} against {ours:+.1f} ps")
        if timed == 0:
            result("FAIL", check, "no port timed", judged=False)
        elif faults:
            one_sided = any(fault.endswith("one side only") for fault in faults)
            result("FAIL", check, f"{len(faults)} of {timed} ports beyond {args.tolerance} ps, such as: {'; '.join(faults[:3])}",
                   None if one_sided or worst is None else worst[0])
        else:
            error, port, ours, theirs = worst
            result("PASS", check, f"{timed} ports within {args.tolerance} ps; worst {port}, model {theirs:+.1f}, flat {ours:+.1f} ps",
                   error)

    error = model_period - flat_period
    status = "PASS" if abs(error) <= args.tolerance else "FAIL"
    result(status, "period", f"model {model_period:.1f}, flat {flat_period:.1f} ps", error)

    # A neighbour's clock that comes late takes from the inputs' setup and the
    # outputs' hold, and one that comes early from the inputs' hold and the
    # outputs' setup.
    def least(direction, index):
        values = [(slack[index], port) for port, slack in flat.items() if slack[0] == direction and slack[index] is not None]
        return min(values) if values else (None, None)

    late = min(least("input", 1), least("output", 2), key=lambda item: float("inf") if item[0] is None else item[0])
    early = min(least("input", 2), least("output", 1), key=lambda item: float("inf") if item[0] is None else item[0])
    if late[0] is None or early[0] is None:
        result("FAIL", "window", "no port slack to bound the neighbours' clocks", judged=False)
    else:
        print(f"INFO  window/{args.corner:5} neighbours' clocks may come {late[0]:+.1f} ps late ({late[1]}) "
              f"and {early[0]:+.1f} ps early ({early[1]}) of the reference arrival, in flat timing")

    print(f"check_handoff_timing: {args.corner}: {failed} failed")
    items.write()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
