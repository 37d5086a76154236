#!/usr/bin/env python3
"""Derives the tile's pin budgets from the trial's flat and tile-alone timing.

Inputs: the flat timing's pin table (tests/flat_timing/pin_budgets.tcl: slack of the worst path through each pin
of the 16 tiles) and the tile-alone table (tests/flat_timing/tile_group_slack.tcl: worst slack of each group's
port paths at the budget the trial ran with). For each group, with X0 that budget, t the tile-alone slack and s
the worst flat slack over the 16 tiles:

    X = X0 + t - s / 2        the tile and the top share the flat slack, or the shortfall, equally;
    X = X0 + t - s / 4        the exchange pins, whose paths run between two tiles, so that each tile takes a
                              quarter and half stays on the wire between them;
    X = X0 + t - s + margin   the scan ports, whose outside paths hold only the top's fixed repeaters, so that
                              the tile takes the whole shortfall and leaves the top the margin;

rounded up to 5 ps. Except on the scan ports, X is at most X0 + t - goal, so that the tile keeps its own setup
goal on paths that it need not shorten. The tile then meets its own budget with t - (X - X0) of slack.
"""
import argparse
import csv
import math
import sys

FIXED_OUTSIDE = {"scan_in", "scan_out"}
BETWEEN_TILES = {"xchg_i", "xchg_e_o", "xchg_w_o"}


def main():
    parser = argparse.ArgumentParser(description="Derive the tile's pin budgets.")
    parser.add_argument("--pins", required=True, help="flat timing's pin table")
    parser.add_argument("--groups", required=True, help="tile-alone slack by group")
    parser.add_argument("--base", type=float, required=True, help="the budget the trial ran with, in ps")
    parser.add_argument("--margin", type=float, default=10.0, help="the top's margin on the scan ports, in ps")
    parser.add_argument("--goal", type=float, default=5.0, help="the tile's own setup goal, in ps")
    args = parser.parse_args()

    flat = {}
    with open(args.pins) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            slack = float(row["slack_ps"])
            group = row["group"]
            if group not in flat or slack < flat[group][0]:
                flat[group] = (slack, f"{row['tile']}/{row['pin']}")
    tile = {}
    with open(args.groups) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            tile[row["group"]] = (row["direction"], float(row["slack_ps"]))

    missing = sorted(set(tile) ^ set(flat))
    if missing:
        print(f"BUDGETS FAIL: groups in one table only: {', '.join(missing)}")
        return 1
    print("group\tdirection\ttile_slack_ps\tflat_slack_ps\tworst_pin\trule\tbudget_ps\ttile_margin_ps")
    for group in sorted(tile):
        direction, t = tile[group]
        s, pin = flat[group]
        if group in FIXED_OUTSIDE:
            raw = args.base + t - s + args.margin
            rule = "tile-takes-all"
        elif group in BETWEEN_TILES:
            raw = args.base + t - s / 4
            rule = "quarter"
        else:
            raw = args.base + t - s / 2
            rule = "shared"
        budget = 5 * math.ceil(raw / 5 - 1e-9)
        if group not in FIXED_OUTSIDE and budget > args.base + t - args.goal:
            budget = 5 * math.floor((args.base + t - args.goal) / 5 + 1e-9)
            rule += ",goal-cap"
        print(f"{group}\t{direction}\t{t:.1f}\t{s:.1f}\t{pin}\t{rule}\t{budget}\t{t - (budget - args.base):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
