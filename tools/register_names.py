#!/usr/bin/env python3
import argparse
import re
import sys

# Synthesis keeps the RTL's own names. The sign-off RTL reading numbers an array of vectors from bit 0 whatever
# the declared range, and names a register that drives a top port straight after that port, so those registers
# are renamed to match: --shift NAME OFFSET moves every bit index of NAME[word][bit] by OFFSET, and
# --port NAME PORT WIDTH names NAME[word][bit] after PORT[WIDTH * word + bit].


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("NAME", "OFFSET"))
    parser.add_argument("--port", nargs=3, action="append", default=[], metavar=("NAME", "PORT", "WIDTH"))
    args = parser.parse_args()

    text = open(args.netlist).read()
    for name, offset in args.shift:
        pattern = re.compile(r"\\" + re.escape(name) + r"\[(\d+)\]\[(\d+)\](\$_\w+)")
        text, count = pattern.subn(lambda m: f"\\{name}[{m[1]}][{int(m[2]) + int(offset)}]{m[3]}", text)
        if not count:
            sys.exit(f"register names: no register {name} in {args.netlist}")
        print(f"register names: {count} bits of {name} moved by {offset}")
    for name, port, width in args.port:
        pattern = re.compile(r"\\" + re.escape(name) + r"\[(\d+)\]\[(\d+)\](\$_\w+)")
        text, count = pattern.subn(lambda m: f"\\{port}[{int(width) * int(m[1]) + int(m[2])}]{m[3]}", text)
        if not count:
            sys.exit(f"register names: no register {name} in {args.netlist}")
        print(f"register names: {count} bits of {name} named after {port}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
