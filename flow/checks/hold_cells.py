#!/usr/bin/env python3
"""Counts the hold cells of a routed layout and holds them to a limit.

Timing repair names each cell that it adds for hold "hold<number>", at the tree stage, at global route and in the
ECO stage alike, so the count is taken by name from the DEF's components. The masters are listed beside it.
"""
import argparse
import re
import sys
import traceback
from collections import Counter

from layout_files import read_def

HOLD_NAME = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a layout and hold them to a limit.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--limit", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    design = read_def(args.def_file)
    if not design.components:
        print(f"HOLD CELLS FAIL: no components read from {args.def_file}")
        return 1
    masters = Counter(component.master for component in design.components.values()
                      if HOLD_NAME.match(component.name))
    count = sum(masters.values())
    listed = ", ".join(f"{master} {number}" for master, number in sorted(masters.items()))
    verdict = "PASS" if count <= args.limit else "FAIL"
    print(f"HOLD CELLS {verdict}: {count} hold cells in {args.def_file}, limit {args.limit}"
          + (f" ({listed})" if listed else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:  # a check that can't run fails
        traceback.print_exc()
        print("HOLD CELLS FAIL: the check stopped")
        sys.exit(1)
