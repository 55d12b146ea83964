import math
import re

# A row of the project's own checks is keyed CHECK:ITEM. Its reason starts
# with the item's figure as the check writes it (-29.4 ps, 13.27%), which is
# the worst that CI accepts, or with "fails" for an item that has no figure.
FIGURE = re.compile(r"^([-+]?\d+(?:\.\d+)?)(?=%|\s|$)")
STATUSES = ("PASS", "FAIL", "ERROR", "NONE")


class Item:
    def __init__(self, name, status, figure=None, sense=None, limit=None, unit=""):
        self.name = name
        self.status = status
        self.figure = figure
        self.sense = sense
        self.limit = limit
        self.unit = unit

    def text(self):
        if self.figure is None:
            return self.status
        bound = "at least" if self.sense == "min" else "at most"
        return f"{self.status} {self.quantity(self.figure)}, {bound} {self.quantity(self.limit)}"

    def quantity(self, value):
        return f"{value:g}{self.unit}" if self.unit in ("", "%") else f"{value:g} {self.unit}"


def read_rows(path):
    """The rows of a pending file by key, or raises ValueError on a key that
    stands twice."""
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if words[0] in rows:
                raise ValueError(f"the key {words[0]} stands twice")
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_items(path):
    """Items of a result file: one line an item, NAME STATUS FIGURE SENSE
    LIMIT UNIT separated by tabs, with - for no figure, and a last line end.
    Returns the items, or raises ValueError."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("no closing line end, so the check did not finish")
    items = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in STATUSES:
            raise ValueError(f"the line '{line}'")
        name, status, figure, sense, limit, unit = fields
        if figure == "-":
            items.append(Item(name, status))
            continue
        if sense not in ("min", "max"):
            raise ValueError(f"the line '{line}': sense {sense}, neither min nor max")
        if not math.isfinite(float(figure)):
            raise ValueError(f"the line '{line}': the figure is no number")
        items.append(Item(name, status, float(figure), sense, float(limit), unit))
    return items


def listed_figure(reason):
    """The figure that a row lists, None for "fails", or raises ValueError."""
    if reason.split(" ", 1)[0] == "fails":
        return None, 0
    match = FIGURE.match(reason)
    if not match:
        raise ValueError("the reason starts with neither a figure nor fails")
    text = match.group(1)
    return float(text), len(text.partition(".")[2])


def verdict(lines, failures, failed, passed):
    """Prints the lines and the verdict, and returns the exit status."""
    for line in lines:
        print(line)
    print(failed if failures else passed)
    return 1 if failures else 0


def judge(check, items, rows):
    """Compares the items of one check with the rows keyed CHECK:ITEM.
    Returns the lines to print and the failures among them."""
    lines = []
    failures = []
    seen = set()
    failed = set()
    if check in rows:
        failures.append(f"{check}: the row names no item; key it {check}:ITEM")
    for item in items:
        key = f"{check}:{item.name}"
        seen.add(item.name)
        if item.status in ("PASS", "NONE"):
            continue
        failed.add(item.name)
        if item.status == "ERROR":
            failures.append(f"{key}: could not be judged")
            continue
        if key not in rows:
            failures.append(f"{key}: {item.text()}, not listed")
            continue
        try:
            listed, places = listed_figure(rows[key])
        except ValueError as error:
            failures.append(f"{key}: {error}")
            continue
        if (listed is None) != (item.figure is None):
            failures.append(f"{key}: the row {'gives no' if listed is None else 'gives a'} figure and the item "
                            f"{'has one' if listed is None else 'has none'}")
            continue
        if listed is None:
            lines.append(f"{key}: {item.text()}, listed")
            continue
        # Compared at the row's precision.
        figure = round(item.figure, places)
        worse = figure < listed if item.sense == "min" else figure > listed
        if worse:
            failures.append(f"{key}: {item.text()}, worse than the listed {item.quantity(listed)}")
        else:
            lines.append(f"{key}: {item.text()}, listed at {item.quantity(listed)}")
    for key in sorted(rows):
        name = key.partition(":")[2]
        if not key.startswith(f"{check}:"):
            continue
        if name not in seen:
            failures.append(f"{key}: listed, but the check has no such item")
        elif name not in failed:
            failures.append(f"{key}: listed, but nothing fails under it; remove the row")
    return lines + [f"not accepted: {line}" for line in failures], failures
