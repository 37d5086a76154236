#!/usr/bin/env python3
"""Holds each RTL unit to a release's copy of it.

Every file given is compared with its text at the release commit (git show COMMIT:PATH). A unit that the new
release declares changed must differ from it, and every other unit must equal it byte for byte. A file that git
cannot show fails the check, as does one that is missing here.
"""
import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Compare RTL units with a release commit.")
    parser.add_argument("--commit", required=True, help="the release commit")
    parser.add_argument("--label", required=True, help="the release's name, for the result line")
    parser.add_argument("--changed", default="", help="units that may differ, separated by spaces")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    changed = set(args.changed.split())
    faults = []
    same = []
    differ = []
    for name in dict.fromkeys(args.files):
        path = Path(name)
        shown = subprocess.run(["git", "show", f"{args.commit}:{name}"], capture_output=True)
        if shown.returncode != 0:
            faults.append(f"{name}: git cannot show it at {args.commit}: {shown.stderr.decode().strip()}")
            continue
        if not path.is_file():
            faults.append(f"{name}: missing here")
            continue
        equal = path.read_bytes() == shown.stdout
        if name in changed:
            differ.append(name)
            if equal:
                faults.append(f"{name}: declared changed, but equals {args.label}")
        else:
            same.append(name)
            if not equal:
                faults.append(f"{name}: differs from {args.label} and is not declared changed")
    for name in changed - set(args.files):
        faults.append(f"{name}: declared changed, but not a unit of the design")
    for name in same:
        print(f"  same     {name}")
    for name in differ:
        print(f"  changed  {name}")
    if faults:
        for fault in faults:
            print(f"  FAULT {fault}")
        print(f"UNITS FAIL: {len(faults)} faults against {args.label} ({args.commit})")
        return 1
    print(f"UNITS PASS: {len(same)} units equal {args.label} ({args.commit}), {len(differ)} declared changed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that can't run fails
        print(f"UNITS FAIL: the check stopped: {error}")
        sys.exit(1)
