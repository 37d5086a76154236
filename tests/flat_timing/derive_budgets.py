#!/usr/bin/env python3
"""Derives the tile's pin budgets from the trial's flat and tile-alone timing.

Inputs: the flat timing's pin table (tests/flat_timing/pin_budgets.tcl: slack of the worst path through each pin
of the 16 tiles) and the tile-alone table (tests/flat_timing/tile_group_slack.tcl: worst slack of each group's
port paths at the budget X0 that the trial ran with). For each group, with t the tile-alone slack and s the worst
flat slack over the 16 tiles:

    s >= margin:  X = X0                   the group keeps its budget
    s <  margin:  X = X0 + t + margin - s  the tile takes the shortfall, so that the top keeps the margin

rounded up to 5 ps. A group whose paths the tile cannot shorten (FIXED_INSIDE: the stage 8 outputs leave a fixed
slice register through a kept port buffer) is held to X0 + t - goal, rounded down, so that the tile keeps its own
setup goal there, and its flat slack stays as it was.

A looser budget is never derived: the tile's power recovery spends the slack that a budget leaves it, and in the
trial a group loosened by half its flat slack cost the top that much and more.
"""
import argparse
import csv
import math
import sys

FIXED_INSIDE = {"eq"}


def main():
    parser = argparse.ArgumentParser(description="Derive the tile's pin budgets.")
    parser.add_argument("--pins", required=True, help="flat timing's pin table")
    parser.add_argument("--groups", required=True, help="tile-alone slack by group")
    parser.add_argument("--base", type=float, required=True, help="the budget the trial ran with, in ps")
    parser.add_argument("--margin", type=float, default=10.0, help="flat slack the top keeps, in ps")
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
    print("group\tdirection\ttile_slack_ps\tflat_slack_ps\tworst_pin\trule\tbudget_ps")
    for group in sorted(tile):
        direction, t = tile[group]
        s, pin = flat[group]
        if s >= args.margin:
            budget, rule = args.base, "kept"
        elif group in FIXED_INSIDE:
            budget = min(5 * math.ceil((args.base + t + args.margin - s) / 5 - 1e-9),
                         5 * math.floor((args.base + t - args.goal) / 5 + 1e-9))
            rule = "shortfall, held to the tile's goal"
        else:
            budget = 5 * math.ceil((args.base + t + args.margin - s) / 5 - 1e-9)
            rule = "shortfall to the tile"
        print(f"{group}\t{direction}\t{t:.1f}\t{s:.1f}\t{pin}\t{rule}\t{budget:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
