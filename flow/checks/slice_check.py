#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_files import read_def

COLUMNS = ["lane0", "lane1", "coef", "lane2", "lane3"]

# Register families that the slice plan must hold, whatever patterns the plan itself uses
SLICED = [
    r"^u_front\.interp_(outer|inner)_s3\[",
    r"^u_front\.y_(west_)?s4\[",
    r"^u_fir\.y_(prev_)?s5\[",
    r"^u_fir\.fir_(tx_)?prod_s6\[",
    r"^u_fir\.fir_(sum|carry)_s7\[",
    r"^eq_data\[",
    r"^u_lms\.coef_s14\[",
]


def read_sites(path):
    sites = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            instance, band, column, bit, x, y = line.rstrip("\n").split("\t")
            sites.append((instance, band, column, int(bit), float(x), float(y)))
    return sites


def band_boxes(design):
    left, bottom, right, top = design.core()
    boxes = dict(design.regions)
    middle_top = boxes["middle"][3] if "middle" in boxes else bottom
    boxes["north"] = (left, middle_top, right, top)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Every interpolator, FIR and coefficient flop stands fixed at its slice site.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sites = read_sites(args.sites)
    faults = []
    if not sites:
        faults.append(f"{args.sites} lists no slice flops")

    # SITES
    boxes = band_boxes(design)
    left, _, right, _ = design.core()
    site = design.rows[0][3]
    column_width = (right - left) // len(COLUMNS) // site * site
    heights = defaultdict(lambda: defaultdict(list))
    for instance, band, column, bit, x_um, y_um in sites:
        component = design.components.get(instance)
        if component is None:
            faults.append(f"{instance}: not in the layout")
            continue
        x, y = round(x_um * design.units), round(y_um * design.units)
        if component.status != "FIXED":
            faults.append(f"{instance}: {component.status}, not FIXED")
        if (component.x, component.y) != (x, y):
            faults.append(f"{instance}: at ({design.microns(component.x):.3f}, {design.microns(component.y):.3f}),"
                          f" planned ({x_um:.3f}, {y_um:.3f})")
        box = boxes.get(band)
        if box is None or not box[1] <= component.y < box[3]:
            faults.append(f"{instance}: y {design.microns(component.y):.3f} outside band {band}")
        index = COLUMNS.index(column) if column in COLUMNS else -1
        column_left = left + index * column_width
        if index < 0 or not column_left <= component.x < column_left + column_width:
            faults.append(f"{instance}: x {design.microns(component.x):.3f} outside column {column}")
        heights[(band, column)][bit].append(component.y)

    # BIT ORDER
    for (band, column), bits in heights.items():
        order = sorted(bits)
        for lower, upper in zip(order, order[1:]):
            if max(bits[lower]) >= min(bits[upper]):
                faults.append(f"{band}/{column}: bit {lower} reaches up to bit {upper}")

    # COMPLETENESS
    planned = {site[0] for site in sites}
    for name, component in design.components.items():
        if any(re.search(pattern, name) for pattern in SLICED) and re.match(r"(S?DFF|SDF)", component.master):
            if name not in planned:
                faults.append(f"{name}: a sliced register that the plan leaves out")

    slices = sum(len(bits) for bits in heights.values())
    print(f"slice check: {len(sites)} flops in {slices} slices of {len(heights)} band columns, {args.def_file}")
    for fault in faults[:30]:
        print(f"  {fault}")
    if len(faults) > 30:
        print(f"  ... {len(faults) - 30} more")
    print("FAIL" if faults else "PASS", f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
