#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
END_PIN = re.compile(r"^\s*END\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def read_pins(path):
    """Pins of the one macro of an abstract, with direction, use and port shapes."""
    macros = []
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            if line.lstrip().startswith("#"):
                continue
            if match := MACRO.match(line):
                macros.append(match.group(1))
            elif pin is None and (match := SIZE.match(line)):
                size = (float(match.group(1)), float(match.group(2)))
            elif match := PIN.match(line):
                pin = match.group(1)
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and (match := END_PIN.match(line)) and match.group(1) == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif pin is not None and (match := DIRECTION.match(line)):
                pins[pin]["direction"] = match.group(1)
            elif pin is not None and (match := USE.match(line)):
                pins[pin]["use"] = match.group(1)
            elif pin is not None and (match := LAYER.match(line)):
                layer = match.group(1)
            elif pin is not None and (match := RECT.match(line)):
                pins[pin]["shapes"].append((layer, *(round(float(value), 4) for value in match.groups())))
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, not one")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin} has no END")
    if not pins or size is None:
        raise ValueError(f"{path}: no pins or no SIZE read")
    return macros[0], size, pins


def main():
    parser = argparse.ArgumentParser(description="an abstract's pins against a released one's")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    try:
        macro, size, pins = read_pins(args.lef)
        reference_macro, reference_size, reference_pins = read_pins(args.reference)
    except (OSError, ValueError) as error:
        print(f"LEF PINS FAIL: {error}")
        return 1

    faults = []
    if macro != reference_macro:
        faults.append(f"macro {macro}, released {reference_macro}")
    if size != reference_size:
        faults.append(f"size {size}, released {reference_size}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(reference_pins)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != reference_pins[name][key]:
                faults.append(f"pin {name} {key} differs")
    if faults:
        print(f"LEF PINS FAIL: {args.lef} against {args.reference}: {len(faults)} differences, "
              + "; ".join(faults[:20]))
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"LEF PINS PASS: {macro}, {len(pins)} pins and {shapes} port shapes equal the released abstract's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
