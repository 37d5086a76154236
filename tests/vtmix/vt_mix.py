#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

SLVT_LIMIT_PERCENT = 20.0  # the physical plan's budget
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def masters(path):
    text = path.read_text()
    if path.suffix == ".def":
        components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M) if components else []
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage and hold SLVT to its share.")
    parser.add_argument("netlist", type=Path, help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT, help="SLVT share allowed, in percent")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"VTMIX FAIL: no netlist at {args.netlist}")
        return 1

    counts = collections.Counter()
    physical = others = 0
    for master in masters(args.netlist):
        found = CELL.match(master)
        if not found:
            others += 1
        elif PHYSICAL.match(found.group(1)):
            physical += 1
        else:
            counts[FLAVOURS[found.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"VTMIX FAIL: no standard cells found in {args.netlist}")
        return 1

    share = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}
    detail = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS.values() if counts[flavour])
    print(f"vtmix: {args.netlist}: {total} cells ({detail}), {physical} physical cells and {others} macros left out")
    verdict = "PASS" if share["SLVT"] <= args.limit else "FAIL"
    print(f"VTMIX {verdict}: SLVT {share['SLVT']:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
