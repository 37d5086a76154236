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
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_g\d+_(tie|\d+)$")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "L", "H")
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
    token = re.compile(rf"\s*\(\s*{re.escape(escaped(instance))}\s+{re.escape(pin)}\s*\)")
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
        if instance in components and pin in OUTPUTS:
            return instance, pin
    return None


def placement(layout, index):
    found = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", layout.lines[index])
    if not found:
        stop(f"no placement on line {index + 1}")
    return found


def clock_port(components, nets, net_of, flop):
    """The port that a flop's clock comes from, through buffers, inverters and clock gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = driver(nets[net][1], components)
        if source is None:
            return next((pin for instance, pin in nets[net][1] if instance == "PIN"), None)
        master = components[source[0]][0]
        if REPEATERS.match(master):
            net = net_of.get((source[0], "A"))
        elif CLOCK_GATE.match(master):
            net = net_of.get((source[0], "CLK"))
        else:
            return None
    return None


def port_net(layout, nets, port):
    name = next((name for name, (_, connections) in nets.items() if ("PIN", port) in connections), None)
    if name is None:
        stop(f"port {port} is on no net")
    return name


def first_scan_input(components, nets, net_of, start):
    """The first scan flop that a net reaches through repeaters, and the net that its SI is on."""
    pending = [start]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net][1]:
            if instance not in components:
                continue
            if pin == "SI" and SCAN_FLOP.match(components[instance][0]):
                return instance, net
            if pin == "A" and REPEATERS.match(components[instance][0]) and (instance, "Y") in net_of:
                pending.append(net_of[instance, "Y"])
    stop(f"net {start} reaches no scan flop")


def last_scan_link(components, nets, net_of, port_name, start):
    """The flop that ends a chain, the net of its output, and the pin on that net that leads to the port."""
    net = start
    toward = ("PIN", port_name)
    for _ in range(64):
        source = driver(nets[net][1], components)
        if source is None:
            stop(f"net {net} has no driver")
        master = components[source[0]][0]
        if SCAN_FLOP.match(master):
            return source[0], net, toward
        if not REPEATERS.match(master):
            stop(f"{source[0]} ({master}) stands between the chain and {port_name}")
        toward = (source[0], "A")
        net = net_of.get(toward)
    stop(f"no scan flop behind {port_name}")


# The port's own net is named in the PINS section as well.
def move_port(layout, nets, line_of, port, new_net):
    reconnect(layout, nets, line_of, "PIN", port, new_net)
    start, end = layout.section("PINS")
    for index in range(start, end):
        words = layout.lines[index].split()
        if words[:2] == ["-", port] and "NET" in words:
            old = words[words.index("NET") + 1]
            layout.lines[index] = layout.lines[index].replace(f"+ NET {old} ", f"+ NET {new_net} ", 1)
            return
    stop(f"port {port} not in the PINS section")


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


def spare_move(layout, arguments):
    components = layout.components()
    spares = sorted(name for name in components if SPARE.match(name))
    instance = arguments.cell or (spares[0] if spares else None)
    if instance not in components:
        stop(f"spare {instance} not in {layout.path}")
    index = components[instance][1]
    found = placement(layout, index)
    status, x, y = found.group(1), int(found.group(2)), int(found.group(3))
    line = layout.lines[index]
    if arguments.placed:
        if status != "FIXED":
            stop(f"{instance} is already {status}")
        layout.lines[index] = line[:found.start()] + f"+ PLACED ( {x} {y} )" + line[found.end():]
        return f"{instance} left at ({x / 1000:.3f}, {y / 1000:.3f}) um but PLACED"
    moved = x + SLICE_SHIFT_SITES * SITE
    layout.lines[index] = line[:found.start()] + f"+ {status} ( {moved} {y} )" + line[found.end():]
    return f"{instance} moved from x {x / 1000:.3f} to {moved / 1000:.3f} um"


# An engineering change that takes a spare gate and leaves it tied: its output joins a register's data net.
def spare_output(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    instance = arguments.cell
    if instance not in components or not SPARE.match(instance) or SCAN_FLOP.match(components[instance][0]):
        stop(f"{instance} is no spare gate of {layout.path}")
    found = placement(layout, components[instance][1])
    x, y = int(found.group(2)), int(found.group(3))
    registers = []
    for name, (master, index) in components.items():
        if SCAN_FLOP.match(master) and not SPARE.match(name) and (name, "D") in net_of:
            place = placement(layout, index)
            registers.append((abs(int(place.group(2)) - x) + abs(int(place.group(3)) - y), name))
    if not registers:
        stop("no register with a connected D")
    _, register = min(registers)
    target = net_of[register, "D"]
    index = nets[target][0]
    head = f"- {target} "
    layout.lines[index] = layout.lines[index].replace(head, f"{head}( {escaped(instance)} Y ) ", 1)
    return f"{instance} Y joins net {target}, the D of {register}"


# NEW NETS
def add_net(layout, name, connections):
    start, end = layout.section("NETS")
    header = layout.lines[start - 1]
    count = int(re.search(r"\d+", header).group())
    layout.lines[start - 1] = header.replace(str(count), str(count + 1), 1)
    pins = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in connections)
    layout.lines.insert(end, f"    - {name} {pins} + USE SIGNAL ;\n")


# A fix that takes a spare: its first input moves from the tie net to the D net of the nearest register, and its
# output drives that register's D. A flop takes the net on D, and the register joins its output net. With
# --partial the input moves and the output stays open.
def spare_use(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    instance = arguments.cell
    if instance not in components or not SPARE.match(instance) or instance.endswith("_tie"):
        stop(f"{instance} is no spare gate or flop of {layout.path}")
    master = components[instance][0]
    flop = bool(SCAN_FLOP.match(master))
    tied = sorted(pin for (name, pin), net in net_of.items() if name == instance and net.endswith("_low"))
    if not tied:
        stop(f"{instance} has no input on a tie net")
    pin = "D" if flop else tied[0]
    output = "QN" if flop else "Y"

    found = placement(layout, components[instance][1])
    x, y = int(found.group(2)), int(found.group(3))
    registers = []
    for name, (register_master, index) in components.items():
        if SCAN_FLOP.match(register_master) and not SPARE.match(name) and (name, "D") in net_of:
            place = placement(layout, index)
            registers.append((abs(int(place.group(2)) - x) + abs(int(place.group(3)) - y), name))
    if not registers:
        stop("no register with a connected D")
    _, register = min(registers)
    target = net_of[register, "D"]
    reconnect(layout, nets, line_of, instance, pin, target)
    if arguments.partial:
        return f"{instance} {pin} moved from its tie net to net {target}, the D of {register}, output left open"

    if flop:
        if (instance, output) not in net_of:
            stop(f"{instance} {output} is on no net")
        nets, net_of, line_of = layout.nets()
        reconnect(layout, nets, line_of, register, "D", net_of[instance, output])
        return f"{instance} D moved to net {target}, and {register} D to its {output} net {net_of[instance, output]}"
    nets, net_of, line_of = layout.nets()
    token = re.compile(rf"\s*\(\s*{re.escape(escaped(register))}\s+D\s*\)")
    index = line_of[register, "D"]
    layout.lines[index], count = token.subn("", layout.lines[index], count=1)
    if not count:
        stop(f"({register} D) not found on line {index + 1}")
    net = f"eco_{instance}"
    add_net(layout, net, [(instance, output), (register, "D")])
    return f"{instance} {pin} moved from its tie net to net {target}, and {instance} {output} drives {register} D " \
           f"on new net {net}"


# A fix that takes a spare tie: the nearest register's D moves onto the group's tie net.
def spare_tie_use(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    instance = arguments.cell
    if instance not in components or not instance.endswith("_tie") or (instance, "L") not in net_of:
        stop(f"{instance} is no connected spare tie of {layout.path}")
    found = placement(layout, components[instance][1])
    x, y = int(found.group(2)), int(found.group(3))
    registers = []
    for name, (master, index) in components.items():
        if SCAN_FLOP.match(master) and not SPARE.match(name) and (name, "D") in net_of:
            place = placement(layout, index)
            registers.append((abs(int(place.group(2)) - x) + abs(int(place.group(3)) - y), name))
    if not registers:
        stop("no register with a connected D")
    _, register = min(registers)
    target = net_of[instance, "L"]
    reconnect(layout, nets, line_of, register, "D", target)
    return f"{register} D moved to tie net {target}"


def spare_gated(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    flops = sorted(name for name, (master, _) in components.items() if SPARE.match(name) and SCAN_FLOP.match(master))
    gates = sorted(name for name, (master, _) in components.items()
                   if CLOCK_GATE.match(master) and (name, "GCLK") in net_of)
    if not flops or not gates:
        stop(f"{len(flops)} spare flops and {len(gates)} driving clock gates in {layout.path}")
    target = net_of[gates[0], "GCLK"]
    reconnect(layout, nets, line_of, flops[0], "CLK", target)
    return f"CLK of {flops[0]} moved to net {target}, the output of clock gate {gates[0]}"


# A leaf buffer of a clock tree, moved off the centre of the registers that it drives. The cell is a name, or a
# pattern of names of which the first in order that drives a clock pin is taken, since the tree's names follow the
# netlist's.
def leaf_move(layout, arguments):
    components = layout.components()
    nets, net_of, _ = layout.nets()
    instance = arguments.cell
    if instance not in components:
        pattern = re.compile(arguments.cell)
        found = [name for name in sorted(components) if pattern.fullmatch(plain(name)) and
                 net_of.get((name, "Y")) is not None and any(pin == "CLK" for _, pin in nets[net_of[(name, "Y")]][1])]
        if not found:
            stop(f"{instance} not in {layout.path}, and no clock buffer's name matches it")
        instance = found[0]
    net = net_of.get((instance, "Y"))
    if not REPEATERS.match(components[instance][0]) or net is None or \
            not any(pin == "CLK" for _, pin in nets[net][1]):
        stop(f"{instance} drives no clock pin")
    index = components[instance][1]
    found = placement(layout, index)
    status, x, y = found.group(1), int(found.group(2)), int(found.group(3))
    step = round(arguments.distance * 1000 / SITE) * SITE
    x0, _, x1, _ = layout.die()
    moved = x + step if x + step < x1 - 10 * SITE else x - step
    if moved < x0:
        stop(f"{instance} can't move {arguments.distance} um within the die")
    line = layout.lines[index]
    layout.lines[index] = line[:found.start()] + f"+ {status} ( {moved} {y} )" + line[found.end():]
    return f"{instance} moved from x {x / 1000:.3f} to {moved / 1000:.3f} um"


def chain_mixed_clock(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    target = port_net(layout, nets, arguments.port)
    for flop in sorted(name for name, (master, _) in components.items() if SCAN_FLOP.match(master)):
        if SPARE.match(flop) or (flop, "CLK") not in net_of:
            continue
        source = clock_port(components, nets, net_of, flop)
        if source and source != arguments.port:
            reconnect(layout, nets, line_of, flop, "CLK", target)
            return f"CLK of {flop} moved from the {source} tree to net {target} of port {arguments.port}"
    stop(f"no scan flop on a clock other than {arguments.port}")


# Chain B is spliced in after chain A, whose last flop feeds B's first, and B's ports are joined by their
# repeaters alone.
def chain_long(layout, arguments):
    first, second = arguments.chains
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    head, head_net = first_scan_input(components, nets, net_of, port_net(layout, nets, f"scan_in[{second}]"))
    last_first, end_first, toward_first = last_scan_link(
        components, nets, net_of, f"scan_out[{first}]", port_net(layout, nets, f"scan_out[{first}]"))
    last_second, end_second, toward_second = last_scan_link(
        components, nets, net_of, f"scan_out[{second}]", port_net(layout, nets, f"scan_out[{second}]"))
    moves = [((head, "SI"), end_first), (toward_first, end_second), (toward_second, head_net)]
    for (instance, pin), new_net in moves:
        if instance == "PIN":
            move_port(layout, nets, line_of, pin, new_net)
        else:
            reconnect(layout, nets, line_of, instance, pin, new_net)
    return f"chain {second} spliced into chain {first} from {last_first} to {head}, its last flop {last_second} " \
           f"now ends chain {first}"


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


def port_load(layout, arguments):
    components = layout.components()
    nets, net_of, line_of = layout.nets()
    port_side = port_net(layout, nets, arguments.port)
    source = driver(nets[port_side][1], components)
    if source is None or not REPEATERS.match(components[source[0]][0]):
        stop(f"{arguments.port} has no port buffer")
    register_side = net_of.get((source[0], "A"))
    if register_side is None:
        stop(f"the input of {source[0]} is on no net")
    loads = [(instance, pin) for instance, pin in nets[register_side][1]
             if instance in components and instance != source[0] and pin not in OUTPUTS]
    if not loads:
        stop(f"net {register_side} has no load beside {source[0]}")
    instance, pin = loads[0]
    reconnect(layout, nets, line_of, instance, pin, port_side)
    return f"{instance} {pin} moved from {register_side} to {port_side}, behind the port buffer {source[0]} of " \
           f"{arguments.port}"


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
    command = commands.add_parser("spare-move", help="move a spare cell ten sites east, or leave it PLACED")
    command.add_argument("def_file")
    command.add_argument("--cell", help="the first spare by name unless given")
    command.add_argument("--placed", action="store_true", help="keep the site and make the cell PLACED")
    command = commands.add_parser("spare-output", help="join a spare gate's output to the nearest register's D net")
    command.add_argument("def_file")
    command.add_argument("--cell", required=True)
    command = commands.add_parser("spare-use", help="take a spare into the logic before the nearest register")
    command.add_argument("def_file")
    command.add_argument("--cell", required=True)
    command.add_argument("--partial", action="store_true", help="move the input only and leave the output open")
    command = commands.add_parser("spare-tie-use", help="tie the nearest register's D to a spare tie")
    command.add_argument("def_file")
    command.add_argument("--cell", required=True)
    command = commands.add_parser("spare-gated", help="clock the first spare flop from a clock gate")
    command.add_argument("def_file")
    command = commands.add_parser("leaf-move", help="move a clock leaf buffer east, or west at the die's edge")
    command.add_argument("def_file")
    command.add_argument("--cell", required=True)
    command.add_argument("--distance", type=float, default=30.0, help="um")
    command = commands.add_parser("chain-mixed-clock", help="clock a scan flop from another port's net")
    command.add_argument("def_file")
    command.add_argument("--port", required=True)
    command = commands.add_parser("chain-long", help="splice the second chain into the first")
    command.add_argument("def_file")
    command.add_argument("--chains", type=int, nargs=2, required=True)
    command = commands.add_parser("slvt", help="swap LVT cells to SLVT up to a share of all cells")
    command.add_argument("def_file")
    command.add_argument("--share", type=float, required=True)
    command = commands.add_parser("port-load", help="move a load from an output port buffer's input to its port net")
    command.add_argument("def_file")
    command.add_argument("--port", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    plant = {"slice-site": slice_site, "pin-edge": pin_edge, "scan-skip": scan_skip, "scan-enable": scan_enable,
             "slvt": slvt, "spare-move": spare_move, "spare-output": spare_output, "spare-use": spare_use,
             "spare-tie-use": spare_tie_use, "spare-gated": spare_gated, "leaf-move": leaf_move,
             "chain-mixed-clock": chain_mixed_clock, "chain-long": chain_long, "port-load": port_load}[arguments.fault]
    summary = plant(layout, arguments)
    layout.save()
    print(f"damage_def: {arguments.def_file}: {summary}")


if __name__ == "__main__":
    main()
