import argparse
import os
import sys

import klayout.db as db

from check_common import Items


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off GDS of the block.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", required=True, help="width and height in um, as W,H")
    parser.add_argument("--cells", required=True, help="CELL=COUNT,... placements below the top")
    parser.add_argument("--empty", default="", help="cells that may stay empty, as the kit gives them no layout")
    args = parser.parse_args()

    items = Items(os.environ.get("CHECK_ITEMS"))
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"check_handoff_gds: cannot read {args.gds}: {error}")
        sys.exit(2)
    failed = 0

    def result(status, rule, text, item=None):
        nonlocal failed
        failed += status == "FAIL"
        print(f"{status:5} {rule:10} {text}")
        items.add(f"gds/{item or rule}", status)

    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(args.top).dbbox() if layout.cell(args.top) else None
    width, height = (float(value) for value in args.die.split(","))
    if tops != [args.top] or box is None or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        result("FAIL", "top", f"top cells {tops}, {args.top} over {box}; one top over {width} x {height} um expected")
    else:
        result("PASS", "top", f"{args.top}, {box.width():.2f} x {box.height():.2f} um as the die")

    top = layout.cell(args.top)
    for item in args.cells.split(","):
        name, count = item.split("=")
        cell = layout.cell(name)
        placed = 0
        if cell is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()
                         for _ in range(instance.size()))
        if cell is None or placed != int(count) or cell.is_empty():
            result("FAIL", "cells", f"{name}: {placed} placements of {count}, {'empty' if cell is None or cell.is_empty() else 'drawn'}",
                   f"cells/{name}")
        else:
            result("PASS", "cells", f"{name}: {placed} placements, drawn", f"cells/{name}")

    allowed = set(filter(None, args.empty.split(",")))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed)
    if empty:
        result("FAIL", "empty", f"{len(empty)} empty cells, such as {', '.join(empty[:5])}")
    else:
        kept = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        result("PASS", "empty", f"no empty cell but {', '.join(kept) or 'none'}")

    items.write()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
