import argparse
import json
import re
import sys

USE = re.compile(rb"^(\s*USE\s+)(\w+)(\s*;\s*)$")


def fail(text):
    print(f"lef clock pins: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract as the layout flow wrote it")
    parser.add_argument("--design", required=True, help="the level's design description, for its clocks")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        clocks = [clock["port"] for clock in json.load(open(args.design))["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"can't read the clocks of {args.design}: {error}")
    if not clocks:
        fail(f"{args.design} names no clock")
    with open(args.lef, "rb") as handle:
        lines = handle.read().splitlines(keepends=True)

    # PINS
    # The file is edited line by line as bytes, so that nothing but the USE word of a clock pin changes.
    macros = []
    found = {}
    macro = pin = None
    for number, line in enumerate(lines):
        words = line.replace(b";", b" ").split()
        if not words:
            continue
        if words[0] == b"MACRO" and len(words) > 1:
            macro = words[1].decode()
            macros.append(macro)
        elif words[0] == b"END" and len(words) > 1 and words[1].decode() == macro and pin is None:
            macro = None
        elif macro == args.macro and words[0] == b"PIN" and len(words) > 1:
            pin = words[1].decode()
            if pin in clocks:
                found[pin] = {"pin_line": number, "use_lines": []}
        elif pin and words[0] == b"END" and len(words) > 1 and words[1].decode() == pin:
            pin = None
        elif pin in found and words[0] == b"USE":
            found[pin]["use_lines"].append(number)

    if args.macro not in macros:
        fail(f"{args.lef} has no macro {args.macro} (macros {macros})")
    for clock in clocks:
        if clock not in found:
            fail(f"{args.lef}: macro {args.macro} has no pin {clock}, which {args.design} names as a clock")

    # USE
    changes = []
    inserts = []
    for clock in clocks:
        uses = found[clock]["use_lines"]
        if len(uses) > 1:
            fail(f"{args.lef}: pin {clock} has {len(uses)} USE statements")
        if not uses:
            pin_line = lines[found[clock]["pin_line"]]
            indent = re.match(rb"^\s*", pin_line).group(0)
            ending = b"\r\n" if pin_line.endswith(b"\r\n") else b"\n"
            inserts.append((found[clock]["pin_line"] + 1, indent + b"  USE CLOCK ;" + ending))
            changes.append(f"{clock} none")
            continue
        match = USE.match(lines[uses[0]])
        if not match:
            fail(f"{args.lef}:{uses[0] + 1}: can't edit the USE statement of pin {clock}")
        use = match.group(2).decode()
        if use not in ("SIGNAL", "CLOCK"):
            fail(f"{args.lef}: clock pin {clock} has USE {use}")
        lines[uses[0]] = match.group(1) + b"CLOCK" + match.group(3)
        changes.append(f"{clock} {use}")
    for position, line in sorted(inserts, reverse=True):
        lines.insert(position, line)

    with open(args.out, "wb") as handle:
        handle.write(b"".join(lines))
    print(f"lef clock pins: {args.out} gives {' '.join(clocks)} USE CLOCK (was {', '.join(changes)})")


if __name__ == "__main__":
    main()
