import argparse
import os
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("NAME", "LEF"))
    parser.add_argument("--stamp", help="written with the PASS line, and only then")
    args = parser.parse_args()
    label = f"gds check {args.level}"
    if args.stamp and os.path.exists(args.stamp):
        os.remove(args.stamp)
    failures = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        failures.append(f"top cells {tops}, expected only {args.level}")

    # A cell without shapes or instances is a reference that the merge left unresolved.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        failures.append(f"{len(empty)} empty cells: {' '.join(empty[:10])}")

    def outline(name, lef):
        cell = layout.cell(name)
        expected = lef_size(lef, name)
        if cell is None:
            failures.append(f"no cell {name}")
            return None
        if expected is None:
            failures.append(f"{lef} gives no SIZE for {name}")
            return cell
        box = cell.bbox()
        found = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
        if found != expected:
            failures.append(f"{name} spans {found[0]} x {found[1]} um, its LEF {expected[0]} x {expected[1]} um")
        return cell

    top = outline(args.level, args.lef)

    # MACROS
    with open(args.netlist) as handle:
        netlist = handle.read()
    merged = []
    for name, lef in args.macro:
        expected = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", netlist, re.M))
        cell = outline(name, lef)
        if top is None or cell is None:
            continue
        found = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if not expected or found != expected:
            failures.append(f"{found} instances of {name} in the GDS, {expected} in {args.netlist}")
        merged.append(f"{found} {name}")

    for text in failures:
        print(f"{label}: FAIL {text}")
    if failures:
        sys.exit(1)
    size = lef_size(args.lef, args.level)
    line = (f"{label}: PASS ({args.level} {size[0]} x {size[1]} um, {layout.cells()} cells, none empty"
            + (f", {', '.join(merged)} merged" if merged else "") + ")")
    print(line)
    if args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
