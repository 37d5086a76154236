import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True, help="the log of the session that wrote the view")
    parser.add_argument("--view", required=True)
    parser.add_argument("--stamp", help="written with the PASS line, and only then")
    args = parser.parse_args()
    if args.stamp and os.path.exists(args.stamp):
        os.remove(args.stamp)
    failures = []

    # SESSION
    # A constraint whose object is missing is only a warning to the timer, and the view is written all the same.
    done = False
    try:
        with open(args.log) as log:
            for line in log:
                line = line.rstrip("\n")
                if re.match(r"^\[(WARNING|ERROR)\b", line) or re.match(r"^(Warning|Error)\b", line):
                    failures.append(f"session: {line}")
                if line == f"handoff view {args.view} done":
                    done = True
    except OSError as error:
        failures.append(f"can't read the log: {error}")
    if not done:
        failures.append(f"the session stopped before it wrote {args.view}")

    # VIEW
    if not os.path.isfile(args.view) or not os.path.getsize(args.view):
        failures.append(f"no view {args.view}")
    else:
        with open(args.view) as handle:
            head = handle.read(4096)
        if not re.search(r"^\s*library\s*\(", head, re.M):
            failures.append(f"{args.view} has no library group")

    for text in failures:
        print(f"{args.label}: FAIL {text}")
    if failures:
        if os.path.exists(args.view):
            os.remove(args.view)
        sys.exit(1)
    line = f"{args.label}: PASS ({args.view}, no warning in the session)"
    print(line)
    if args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
