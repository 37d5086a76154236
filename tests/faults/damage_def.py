#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SITE = 54  # ASAP7 placement site in DEF units
SLICE_SHIFT_SITES = 10
REPEATERS = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def stop(message):
    print(f"damage_def: {message}")
    sys.exit(1)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


# DEF TEXT
class Layout:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            stop(f"no DEF at {path}")
        self.lines = self.path.read_text().splitlines(keepends=True)

    def section(self, key):
        start = next((i for i, line in enumerate(self.lines) if re.match(rf"{key}\s+\d+\s*;", line)), None)
        if start is None:
            stop(f"no {key} section in {self.path}")
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith(f"END {key}"))
        return start + 1, end

    def die(self):
        line = next((line for line in self.lines if line.startswith("DIEAREA")), None)
        if line is None:
            stop(f"no DIEAREA in {self.path}")
        return [int(value) for value in re.findall(r"-?\d+", line)[:4]]

    def components(self):
        """Instance name, master and line index of every component."""
        start, end = self.section("COMPONENTS")
        found = {}
        for index in range(start, end):
            words = self.lines[index].split()
            if len(words) > 2 and words[0] == "-":
                found[plain(words[1])] = (words[2], index)
        return found

    def nets(self):
        """Connections of each net and the line that holds each one. A long list of connections wraps onto the
        lines after the net's name."""
        start, end = self.section("NETS")
        nets = {}
        net_of = {}
        line_of = {}
        name = None
        for index in range(start, end):
            line = self.lines[index]
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                nets[name] = (index, [])
            elif name is None or not line.lstrip().startswith("("):
                name = None
                continue
            head = line.split(" + ")[0].split(";")[0]
            for instance, pin in CONNECTION.findall(head):
                connection = (plain(instance), pin)
                nets[name][1].append(connection)
                net_of[connection] = name
                line_of[connection] = index
            if " + " in line or line.rstrip().endswith(";"):
                name = None
        return nets, net_of, line_of

    # Written beside the original and renamed over it, so a hard or symbolic link to the signed-off DEF is
    # replaced, never written through.
    def save(self):
        part = self.path.with_name(self.path.name + ".part")
        part.write_text("".join(self.lines))
        os.replace(part, self.path)


# NET EDITS
def reconnect(layout, nets, line_of, instance, pin, new_net):
    token = re.compile(rf"\s*\(\s*{re.escape(escaped(instance))}\s+{pin}\s*\)")
    index = line_of[instance, pin]
    line, count = token.subn("", layout.lines[index], count=1)
    if not count:
        stop(f"({instance} {pin}) not found on line {index + 1}")
    layout.lines[index] = line
    index = nets[new_net][0]
    head = f"- {new_net} "
    if head not in layout.lines[index]:
        stop(f"net {new_net} does not open its line")
    layout.lines[index] = layout.lines[index].replace(head, f"{head}( {escaped(instance)} {pin} ) ", 1)


def driver(connections, components):
    for instance, pin in connections:
        if instance in components and pin in ("Y", "QN", "Q"):
            return instance, pin
    return None


# FAULTS
def slice_site(layout, arguments):
    sites = [line.split("\t") for line in Path(arguments.sites).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not sites:
        stop(f"{arguments.sites} lists no slice flops")
    instance = sites[0][0]
    components = layout.components()
    if instance not in components:
        stop(f"{instance} not in {layout.path}")
    index = components[instance][1]
    line = layout.lines[index]
    found = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if not found:
        stop(f"{instance} has no placement")
    x, y = int(found.group(2)), int(found.group(3))
    moved = x + SLICE_SHIFT_SITES * SITE
    layout.lines[index] = line[:found.start()] + f"+ {found.group(1)} ( {moved} {y} )" + line[found.end():]
    return f"{instance} moved from x {x / 1000:.3f} to {moved / 1000:.3f} um"


def pin_edge(layout, arguments):
    start, end = layout.section("PINS")
    opener = next((i for i in range(start, end) if layout.lines[i].split()[:2] == ["-", arguments.pin]), None)
    if opener is None:
        stop(f"pin {arguments.pin} not in {layout.path}")
    index = next((i for i in range(opener, end) if re.search(r"\+\s+(FIXED|PLACED)\s+\(", layout.lines[i])), None)
    if index is None:
        stop(f"pin {arguments.pin} has no placement")
    line = layout.lines[index]
    found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    x, y = int(found.group(1)), int(found.group(2))
    x0, y0, x1, y1 = layout.die()
    depth = min(x - x0, x1 - x, y - y0, y1 - y)
    places = {"west": (x0 + depth, y), "east": (x1 - depth, y), "south": (x, y0 + depth), "north": (x, y1 - depth)}
    x, y = places[arguments.edge]
    layout.lines[index] = line[:found.start()] + f"( {x} {y} )" + line[found.end():]
    return f"pin {arguments.pin} moved to the {arguments.edge} edge at ({x / 1000:.3f}, {y / 1000:.3f}) um"


def scan_skip(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    for flop in sorted(name for name, (master, _) in components.items() if SCAN_FLOP.match(master)):
        net = net_of.get((flop, "SI"))
        source = driver(nets[net][1], components) if net else None
        while source and REPEATERS.match(components[source[0]][0]):
            net = net_of.get((source[0], "A"))
            source = driver(nets[net][1], components) if net else None
        if not source or not SCAN_FLOP.match(components[source[0]][0]):
            continue
        skipped = source[0]
        target = net_of.get((skipped, "SI"))
        if target is None:
            continue
        reconnect(layout, nets, line_of, flop, "SI", target)
        return f"SI of {flop} moved to net {target}, so the chain skips {skipped}"
    stop("no scan flop fed by another through repeaters")


# The flush bench holds every input but scan_en low, so the chosen flop loads its D pin while the others shift.
def scan_enable(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    target = net_of.get(("PIN", arguments.port))
    if target is None:
        stop(f"port {arguments.port} drives no net")
    for flop in sorted(name for name, (master, _) in components.items() if SCAN_FLOP.match(master)):
        net = net_of.get((flop, "SE"))
        if net and net != target:
            reconnect(layout, nets, line_of, flop, "SE", target)
            return f"SE of {flop} moved from net {net} to {target} (port {arguments.port})"
    stop("no scan flop with a connected SE")


def slvt(layout, arguments):
    components = layout.components()
    cells = []
    for master, index in components.values():
        found = CELL.match(master)
        if found and not PHYSICAL.match(found.group(1)):
            cells.append((found.group(1), found.group(2), index))
    if not cells:
        stop(f"no standard cells in {layout.path}")
    wanted = round(arguments.share * len(cells))
    count = sum(1 for _, flavour, _ in cells if flavour == "SL")
    swapped = 0
    for base, flavour, index in sorted(cells, key=lambda cell: cell[2]):
        if count >= wanted:
            break
        if flavour != "L":
            continue
        layout.lines[index] = layout.lines[index].replace(f" {base}_ASAP7_75t_L ", f" {base}_ASAP7_75t_SL ", 1)
        count += 1
        swapped += 1
    if count < wanted:
        stop(f"only {count} of {len(cells)} cells can be SLVT")
    return f"{swapped} LVT cells swapped to SLVT, {count} of {len(cells)} cells now SLVT"


def main():
    parser = argparse.ArgumentParser(description="Plant one layout fault in a DEF, in place.")
    commands = parser.add_subparsers(dest="fault", required=True)
    command = commands.add_parser("slice-site", help="move the first planned slice flop ten sites east")
    command.add_argument("def_file")
    command.add_argument("--sites", required=True)
    command = commands.add_parser("pin-edge", help="move a pin to another edge at the same depth")
    command.add_argument("def_file")
    command.add_argument("--pin", required=True)
    command.add_argument("--edge", required=True, choices=["west", "east", "south", "north"])
    command = commands.add_parser("scan-skip", help="feed a scan flop from the chain before its neighbour")
    command.add_argument("def_file")
    command = commands.add_parser("scan-enable", help="take one scan flop's SE from an input port's net")
    command.add_argument("def_file")
    command.add_argument("--port", required=True)
    command = commands.add_parser("slvt", help="swap LVT cells to SLVT up to a share of all cells")
    command.add_argument("def_file")
    command.add_argument("--share", type=float, required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    plant = {"slice-site": slice_site, "pin-edge": pin_edge, "scan-skip": scan_skip, "scan-enable": scan_enable,
             "slvt": slvt}[arguments.fault]
    summary = plant(layout, arguments)
    layout.save()
    print(f"damage_def: {arguments.def_file}: {summary}")


if __name__ == "__main__":
    main()
