import argparse
import gzip
import re
import sys

NOMINAL = ("nom_process", "nom_voltage", "nom_temperature")
HEADER_END = re.compile(r"^\s*(cell|type|lu_table_template|bus_type)\s*\(", re.M)


def fail(message):
    print(f"liberty conditions: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def header(text, path):
    match = HEADER_END.search(text)
    if not match or not re.search(r"^\s*library\s*\(", text[:match.start()], re.M):
        fail(f"{path}: no library header ahead of the first cell or template")
    return text[:match.start()]


def nominal(text, path):
    values = {}
    for name in NOMINAL:
        found = re.findall(rf"^\s*{name}\s*:\s*([-+0-9.eE]+)\s*;", text, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} {name} lines in the header, expected 1")
        values[name] = float(found[0])
    return values


def kit_conditions(path):
    text = header(read_text(path), path)
    group = re.search(r"^(\s*)operating_conditions\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S)
    default = re.search(r"^\s*default_operating_conditions\s*:\s*\"?(\w+)\"?\s*;", text, re.M)
    if not group or not default:
        fail(f"{path}: no operating_conditions group or default_operating_conditions")
    if default.group(1) != group.group(2):
        fail(f"{path}: default_operating_conditions {default.group(1)} names no group of the header")
    body = {}
    for name in ("process", "voltage", "temperature"):
        value = re.search(rf"^\s*{name}\s*:\s*([-+0-9.eE]+)\s*;", group.group(3), re.M)
        if not value:
            fail(f"{path}: operating_conditions {group.group(2)} has no {name}")
        body[name] = float(value.group(1))
    return group.group(2), body, nominal(text, path)


def number(value):
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", required=True, help="label for the comment, such as SS")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's libraries of the same corner")
    args = parser.parse_args()

    # KIT
    # Every library of the corner must state the same conditions, or the corner is ambiguous.
    found = {path: kit_conditions(path) for path in args.kit}
    first = args.kit[0]
    for path, conditions in found.items():
        if conditions != found[first]:
            fail(f"{path} states {conditions}, {first} states {found[first]}")
    name, body, kit_nominal = found[first]

    # VIEW
    text = read_text(args.view)
    head = header(text, args.view)
    view_nominal = nominal(head, args.view)
    for key in NOMINAL:
        if abs(view_nominal[key] - kit_nominal[key]) > 1e-9:
            fail(f"{args.view}: {key} {number(view_nominal[key])} differs from the kit's {number(kit_nominal[key])}")
    for key in ("process", "voltage", "temperature"):
        if abs(body[key] - kit_nominal["nom_" + key]) > 1e-9:
            fail(f"{first}: operating_conditions {name} {key} differs from nom_{key}")

    # A view that already states its conditions is copied as it is, once they are found to be the kit's.
    if re.search(r"^\s*(default_)?operating_conditions\b", head, re.M):
        stated = kit_conditions(args.view)
        if stated[:2] != (name, body):
            fail(f"{args.view}: states {stated[0]} {stated[1]}, the kit {name} {body}")
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"liberty conditions: {args.out} already states {name}")
        return

    # EDIT
    # The corner goes into the comment, and the group right after the last nominal line of the header.
    comment = (f'comment : "ASAP7 {args.corner} corner, process {number(body["process"])}, '
               f'{number(body["voltage"])} V, {number(body["temperature"])} C";')
    edited = re.sub(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda m: m.group(1) + comment, head, count=1, flags=re.M)
    last = max(re.search(rf"^\s*{key}\s*:.*$", edited, re.M).end() for key in NOMINAL)
    group = (
        f"\n\n  operating_conditions ({name}) {{\n"
        f"    process : {number(body['process'])};\n"
        f"    voltage : {number(body['voltage'])};\n"
        f"    temperature : {number(body['temperature'])};\n"
        f"  }}\n"
        f"  default_operating_conditions : {name};"
    )
    edited = edited[:last] + group + edited[last:]

    with open(args.out, "w") as handle:
        handle.write(edited + text[len(head):])
    print(f"liberty conditions: {args.out} {name} ({args.corner}, process {number(body['process'])}, "
          f"{number(body['voltage'])} V, {number(body['temperature'])} C)")


if __name__ == "__main__":
    main()
