import argparse
import os
import re
import subprocess
import sys

# Inputs need both checks against a clock, outputs an arc from one.
INPUT_PAIRS = ({"setup", "hold"}, {"recovery", "removal"})
BLACK_BOX = re.compile(r"^Warning \d+: .* module (\S+) not found\. Creating black box")


def physical_only(lefs):
    names = set()
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    if words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                        names.add(macro)
                    macro = None
    return names


def waivers(path, level):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 2)
            if not words:
                continue
            if len(words) < 3:
                sys.exit(f"{path}:{number}: expected a level, a pin and a reason")
            if words[0] == level:
                found[words[1]] = words[2].strip()
    return found


def clocked(direction, roles):
    if direction == "input":
        return any(pair <= roles for pair in INPUT_PAIRS)
    return bool(roles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-libs", nargs="*", default=[])
    parser.add_argument("--kit-lefs", nargs="+", required=True)
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--stamp", help="written with the PASS line, and only then")
    args = parser.parse_args()
    remove(args.stamp)

    failures = []

    def fail(text):
        failures.append(text)

    for path in [args.view, args.netlist, args.waivers] + args.kit_libs + args.kit_lefs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if failures:
        report(args.label, failures, {}, args.stamp)

    # TIMER
    env = dict(os.environ, SMOKE_KIT_LIBS=" ".join(args.kit_libs), SMOKE_VIEW=args.view,
               SMOKE_NETLIST=args.netlist, SMOKE_TOP=args.top, SMOKE_CELL=args.level)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_smoke.tcl")
    with open(args.log, "w") as log:
        code = subprocess.run(["sta", "-no_splash", "-exit", script], stdout=log, stderr=subprocess.STDOUT,
                              env=env).returncode
    if code:
        fail(f"the timer exited with {code}")

    # LOG
    spacers = physical_only(args.kit_lefs)
    pins = {}
    counts = {}
    done = False
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            box = BLACK_BOX.match(line)
            if box and box.group(1) in spacers:
                continue
            if re.match(r"^(Warning|Error)\b", line):
                fail(f"timer: {line}")
            words = line.split(" ")
            if words[0] != "smoke":
                continue
            if words[1] in ("instances", "lib_cells"):
                counts[words[1]] = int(words[2])
            elif words[1] == "unconnected":
                fail(f"instance pin {words[2]} is not connected")
            elif words[1] == "pin":
                name, direction, kind = words[2:5]
                roles = set(filter(None, words[5].split(","))) if len(words) > 5 else set()
                pins[name] = (direction, kind, roles)
            elif words[1] == "done":
                done = True
    if not done:
        fail("the timer stopped before the end of the script")
    if counts.get("lib_cells") != 1:
        fail(f"{counts.get('lib_cells', 'no')} library cells named {args.level}, expected 1")
    if not counts.get("instances"):
        fail(f"no instance of {args.level} in {args.netlist}")
    if done and not pins:
        fail(f"no pins listed for {args.level}")

    # ARCS
    waived = waivers(args.waivers, args.level)
    for name, (direction, kind, roles) in sorted(pins.items()):
        if kind == "clock":
            continue
        if name in waived:
            if roles:
                fail(f"{name} is listed as unclocked ({waived[name]}) but has {','.join(sorted(roles))}")
        elif direction not in ("input", "output"):
            fail(f"{name} is {direction}, expected input or output")
        elif not clocked(direction, roles):
            fail(f"{direction} {name} has no timing arc to or from a clock"
                 + (f" (only {','.join(sorted(roles))})" if roles else ""))
    for name in sorted(set(waived) - set(pins)):
        fail(f"{name} is listed as unclocked but the view has no such pin")

    report(args.label, failures, {"instances": counts.get("instances", 0), "pins": len(pins),
                                  "unclocked": len(set(waived) & set(pins))}, args.stamp)


def remove(path):
    if path and os.path.exists(path):
        os.remove(path)


def report(label, failures, figures, stamp):
    for text in failures:
        print(f"{label}: FAIL {text}")
    if failures:
        sys.exit(1)
    line = (f"{label}: PASS ({figures['instances']} instances, {figures['pins']} pins, "
            f"{figures['unclocked']} listed as unclocked)")
    print(line)
    if stamp:
        with open(stamp, "w") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
