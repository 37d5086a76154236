import argparse
import os
import re
import sys

from view_smoke import physical_only

FIGURES = (
    ("setup WNS", re.compile(r"^worst slack max (\S+)")),
    ("setup TNS", re.compile(r"^tns max (\S+)")),
    ("hold WNS", re.compile(r"^worst slack min (\S+)")),
)
# A path that starts at the root, after a space, a brace or a quote; pin names hold slashes too, but never first.
MACHINE_PATH = re.compile(r'(^|[\s{"\[])/[A-Za-z_]')
OUTSIDE = re.compile(r"^\s*(source|package|load|exec|cd|file|glob|open)\b")
NO_LIBERTY = re.compile(r"^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell\.")


def figures(path, step, failures, spacers):
    found = {}
    clocks = []
    done = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            missing = NO_LIBERTY.match(line)
            if missing and missing.group(1) in spacers:
                continue
            if re.match(r"^\[(WARNING|ERROR)", line) or line.startswith("Error"):
                failures.append(f"{step}: {line}")
            for name, pattern in FIGURES:
                match = pattern.match(line)
                if match:
                    found[name] = match.group(1)
            clock = re.match(r"^handoff clock (\S+) period (\S+) propagated 1$", line)
            if clock:
                clocks.append(f"{clock.group(1)}/{clock.group(2)}")
            if line == f"handoff sdc {step} done":
                done = True
    if not done:
        failures.append(f"{step}: the session stopped before the end of its script")
    for name, _ in FIGURES:
        if name not in found:
            failures.append(f"{step}: no {name} in {path}")
    return found, sorted(clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--resolved", required=True)
    parser.add_argument("--resolve-log", required=True)
    parser.add_argument("--readback-log", required=True)
    parser.add_argument("--kit-lefs", nargs="+", required=True, help="for the fill and tap cells, which have no timing")
    parser.add_argument("--stamp", help="written with the PASS line, and only then")
    args = parser.parse_args()
    if args.stamp and os.path.exists(args.stamp):
        os.remove(args.stamp)
    failures = []

    # STANDALONE
    with open(args.resolved) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("create_clock") for line in lines):
        failures.append(f"{args.resolved} creates no clock")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if MACHINE_PATH.search(line) or OUTSIDE.match(line):
            failures.append(f"{args.resolved}:{number} reaches outside the file: {line[:120]}")

    # SAME TIMING
    spacers = physical_only(args.kit_lefs)
    source, source_clocks = figures(args.resolve_log, "resolve", failures, spacers)
    resolved, resolved_clocks = figures(args.readback_log, "readback", failures, spacers)
    for name, _ in FIGURES:
        if name in source and name in resolved and source[name] != resolved[name]:
            failures.append(f"{name} is {source[name]} with the source SDC and {resolved[name]} with the resolved one")
    if not resolved_clocks or resolved_clocks != source_clocks:
        failures.append(f"propagated clocks {source_clocks} with the source SDC and {resolved_clocks} with the resolved one")

    for text in failures:
        print(f"{args.label}: FAIL {text}")
    if failures:
        sys.exit(1)
    line = (f"{args.label}: PASS (" + ", ".join(f"{name} {resolved[name]}" for name, _ in FIGURES)
            + f", propagated {' '.join(resolved_clocks)})")
    print(line)
    if args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
