import argparse
import json
import os
import re
import sys

from rtl_ports import rtl_ports

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(word(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [word(value) for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
        else:
            raise SystemExit(f"{path}: can't read the statement at '{token} {following}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: {len(stack) - 1} groups left open")
    return root


def lef_pins(path, macro_name):
    macros = []
    pins = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros.append(macro)
            elif macro == macro_name and words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif macro == macro_name and pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ports", required=True, help="the level's RTL, written by yosys write_json")
    parser.add_argument("--design", required=True, help="the level's design description, for its clocks")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--stamp", help="written with the PASS line, and only then")
    args = parser.parse_args()
    if args.stamp and os.path.exists(args.stamp):
        os.remove(args.stamp)
    label = f"port check {args.level}"
    failures = []

    def fail(text):
        failures.append(text)

    # RTL
    ports = rtl_ports(args.ports, args.level)
    bits = {}
    for name, port in ports.items():
        for bit in port.bits(name):
            bits[bit] = port.direction
    clocks = {clock["port"] for clock in json.load(open(args.design))["clocks"]}
    for clock in sorted(clocks - set(ports)):
        fail(f"RTL: clock {clock} is no port of {args.level}")

    # LEF
    macros, pins = lef_pins(args.lef, args.level)
    if macros != [args.level]:
        fail(f"LEF: macros {macros}, expected only {args.level}")
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for bit in sorted(set(bits) - set(signals)):
        fail(f"LEF: no pin {bit}")
    for name in sorted(set(signals) - set(bits)):
        fail(f"LEF: pin {name} is no RTL port")
    for bit in sorted(set(bits) & set(signals)):
        direction = (signals[bit]["direction"] or "none").lower()
        if direction != bits[bit]:
            fail(f"LEF: {bit} is {direction}, the RTL has {bits[bit]}")
    # Chip integration builds its clock tree from the pins that the LEF gives USE CLOCK.
    for clock in sorted(clocks & set(signals)):
        if signals[clock]["use"] != "CLOCK":
            fail(f"LEF: clock {clock} has USE {signals[clock]['use']}, not USE CLOCK")
    for name in sorted(set(signals) - clocks):
        if signals[name]["use"] == "CLOCK":
            fail(f"LEF: {name} has USE CLOCK but is no clock of {args.design}")
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        fail(f"LEF: supply pins {supplies}, expected one power and one ground pin")

    # LIBERTY
    for path in args.lib:
        tree = liberty(path)
        libraries = tree.children("library")
        cells = [cell for library in libraries for cell in library.children("cell") if cell.name == args.level]
        if len(libraries) != 1 or len(cells) != 1:
            fail(f"{path}: {len(cells)} cells named {args.level} in {len(libraries)} libraries, expected 1 in 1")
            continue
        types = {group.name: group.attributes for group in libraries[0].children("type")}
        cell = cells[0]

        supply_types = {"primary_power": "POWER", "primary_ground": "GROUND"}
        pg = {group.name: supply_types.get(group.attributes.get("pg_type"), "other") for group in cell.children("pg_pin")}
        if pg != supplies:
            fail(f"{path}: pg_pins {pg}, the LEF has {supplies}")

        seen = set()
        flagged = set()
        for group in cell.children("pin"):
            name = group.name
            seen.add(name)
            if group.attributes.get("clock") == "true":
                flagged.add(name)
            port = ports.get(name)
            if not port or port.bus:
                fail(f"{path}: pin {name} is no scalar RTL port")
            elif group.attributes.get("direction") != port.direction:
                fail(f"{path}: {name} is {group.attributes.get('direction')}, the RTL has {port.direction}")
        for group in cell.children("bus"):
            name = group.name
            seen.add(name)
            port = ports.get(name)
            if not port or not port.bus:
                fail(f"{path}: bus {name} is no RTL bus")
                continue
            shape = types.get(group.attributes.get("bus_type"))
            if shape is None:
                fail(f"{path}: bus {name} has no type group")
                continue
            found = tuple(int(shape.get(key, -1)) for key in ("bit_width", "bit_from", "bit_to"))
            expected = (port.width, port.msb, port.lsb)
            if found != expected:
                fail(f"{path}: bus {name} has width, from, to {found}, the RTL has {expected}")
            if group.attributes.get("direction") != port.direction:
                fail(f"{path}: bus {name} is {group.attributes.get('direction')}, the RTL has {port.direction}")
            for member in group.children("pin"):
                if member.name not in port.bits(name):
                    fail(f"{path}: bus {name} holds pin {member.name} outside [{port.msb}:{port.lsb}]")
                elif member.attributes.get("direction", port.direction) != port.direction:
                    fail(f"{path}: {member.name} is {member.attributes.get('direction')}, the RTL has {port.direction}")
                if member.attributes.get("clock") == "true":
                    flagged.add(member.name)
        for name in sorted(set(ports) - seen):
            fail(f"{path}: no pin or bus {name}")
        if flagged != clocks:
            fail(f"{path}: clock pins {sorted(flagged)}, the design has {sorted(clocks)}")

    for text in failures:
        print(f"{label}: FAIL {text}")
    if failures:
        sys.exit(1)
    line = (f"{label}: PASS ({len(ports)} ports, {len(bits)} bits, clocks {' '.join(sorted(clocks))} with USE CLOCK, "
            f"the LEF and {len(args.lib)} Liberty views)")
    print(line)
    if args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
