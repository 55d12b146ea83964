import os
import sys


def unreadable(check, text):
    print(f"{check}: cannot read {text}")
    sys.exit(2)


def read_lines(check, path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        unreadable(check, f"{path}: {error}")


class Items:
    """Judged items, written as scripts/check_items.tcl writes them, only by a
    run that reaches write()."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        if path and os.path.exists(path):
            os.remove(path)

    def add(self, name, status, figure=None, sense="-", limit="-", unit=""):
        figure = "-" if figure is None else figure
        self.lines.append("\t".join(str(field) for field in (name, status, figure, sense, limit, unit)))

    def write(self):
        if not self.path:
            return
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path + ".new", "w") as stream:
            stream.write("".join(line + "\n" for line in self.lines) + "end\n")
        os.replace(self.path + ".new", self.path)
