#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import deque

from layout_files import read_def, read_lef_macros, read_lef_vias

TOP_METAL = 5

# Edges and layer of each port, first match wins
PIN_RULES = [
    (r"^(adc_sample|tx_symbol)\[", {"south"}, "M5"),
    (r"^xchg_e_o\[", {"east"}, "M4"),
    (r"^xchg_w_o\[", {"west"}, "M4"),
    (r"^xchg_i\[", {"east", "west"}, "M4"),
    (r".", {"north"}, "M5"),
]


class Check:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def is_tap(master):
    return master.startswith("TAPCELL")


def area(design, macros, components):
    return sum(macros[component.master].width * macros[component.master].height for component in components)


# UTILIZATION AND BANDS
def check_density(check, design, macros, target, bands):
    left, bottom, right, top = design.core()
    row = design.microns(design.row_height())
    width = design.microns(right - left)
    cells = [component for component in design.components.values()
             if not is_tap(component.master) and not component.name.startswith("spare_")]
    total = area(design, macros, cells)
    core_area = width * design.microns(top - bottom)
    utilization = total / core_area
    check.note(f"utilization {100 * utilization:.2f}% ({total:.1f} um2 of cells in {core_area:.1f} um2)")
    if not target - 0.01 <= utilization < target + 0.005:
        check.fault(f"utilization {100 * utilization:.2f}%, not {100 * target:.0f}% to the nearest point or up to one below")

    banded = 0.0
    lower = bottom
    for band in bands:
        box = design.regions.get(band)
        if box is None:
            check.fault(f"band {band} missing")
            continue
        members = [component for component in cells if component.region == band]
        cell_area = area(design, macros, members)
        banded += cell_area
        rows = round((box[3] - box[1]) / design.row_height())
        needed = math.ceil(cell_area / target / width / row)
        density = cell_area / (rows * row * width)
        check.note(f"band {band}: {rows} rows, {len(members)} cells, {cell_area:.1f} um2, density {100 * density:.1f}%")
        if rows != needed:
            check.fault(f"band {band} has {rows} rows, its cells need {needed} at {100 * target:.0f}%")
        if box[1] != lower or box[0] != left or box[2] != right:
            check.fault(f"band {band} does not span the core above the band below it")
        lower = box[3]
    rest_rows = round((top - lower) / design.row_height())
    rest = (total - banded) / (rest_rows * row * width)
    check.note(f"band north: {rest_rows} rows, density {100 * rest:.1f}%")
    if abs(rest - target) > 0.02:
        check.fault(f"band north density {100 * rest:.1f}%, over two points from {100 * target:.0f}%")


# PINS
def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    edge = min(distances, key=distances.get)
    return edge, design.microns(distances[edge])


def check_pins(check, design):
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signals:
        check.fault("no signal pins")
    for pin in signals:
        for pattern, edges, layer in PIN_RULES:
            if re.search(pattern, pin.name):
                break
        edge, distance = pin_edge(design, pin)
        if edge not in edges or distance > 0.5:
            check.fault(f"pin {pin.name} on the {edge} edge ({distance:.2f} um in), wanted {'/'.join(sorted(edges))}")
        if pin.layers != [layer]:
            check.fault(f"pin {pin.name} on {' '.join(pin.layers)}, wanted {layer}")
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") and set(pin.layers) != {"M5"}:
            check.fault(f"supply pin {pin.name} on {' '.join(sorted(set(pin.layers)))}, wanted M5")
    check.note(f"{len(signals)} signal pins")


# ROUTING LAYERS
def metal_levels(words, vias):
    levels = set()
    for word in words:
        match = re.fullmatch(r"([MV])(\d+)", word)
        if match:
            levels.add(int(match.group(2)) + (1 if match.group(1) == "V" else 0))
        elif word in vias:
            levels |= metal_levels(vias[word], {})
    return levels


def check_layers(check, design, lef_vias):
    vias = dict(lef_vias)
    vias.update(design.vias)
    used = metal_levels(design.special_words, vias)
    for net in design.nets.values():
        levels = metal_levels(net.words, vias)
        if levels and max(levels) > TOP_METAL:
            check.fault(f"net {net.name} reaches M{max(levels)}")
        used |= levels
    for pin in design.pins.values():
        used |= metal_levels(pin.layers, vias)
    if used and max(used) > TOP_METAL:
        check.fault(f"wiring or pins reach M{max(used)}, above M{TOP_METAL}")
    check.note(f"metal in use: {', '.join(f'M{level}' for level in sorted(used))}")


# SCAN CHAIN
def check_scan(check, design, macros, scan_in, scan_out, scan_enable):
    net_of = {}
    for net in design.nets.values():
        for connection in net.connections:
            net_of[connection] = net

    def master(instance):
        return macros[design.components[instance].master]

    def is_scan_flop(instance):
        return instance in design.components and "SI" in master(instance).pins

    def is_repeater(instance):
        cell = master(instance)
        inputs = [pin for pin, direction in cell.pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "OUTPUT"]
        return re.match(r"(BUF|INV|HB)", cell.name) and len(inputs) == 1 and len(outputs) == 1

    def loads(net, wanted):
        """Pins of the wanted kind that the net reaches through buffers and inverters."""
        found = []
        pending = deque([net])
        seen = set()
        while pending:
            current = pending.popleft()
            if current.name in seen:
                continue
            seen.add(current.name)
            for instance, pin in current.connections:
                if instance == "PIN":
                    if pin == scan_out and wanted == "SI":
                        found.append(("PIN", pin))
                elif is_scan_flop(instance) and pin == wanted:
                    found.append((instance, pin))
                elif instance in design.components and is_repeater(instance) \
                        and master(instance).pins.get(pin) == "INPUT":
                    output = [name for name, direction in master(instance).pins.items() if direction == "OUTPUT"][0]
                    if (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
        return found

    flops = [name for name in design.components if is_scan_flop(name)]
    plain = [name for name, component in design.components.items()
             if re.match(r"(DFF|DHL|DLL)", component.master)]
    for name in plain[:10]:
        check.fault(f"flop {name} ({design.components[name].master}) has no scan input")

    start = net_of.get(("PIN", scan_in))
    if start is None:
        check.fault(f"port {scan_in} drives nothing")
        return
    chain = []
    visited = set()
    net = start
    while True:
        targets = loads(net, "SI")
        if len(targets) != 1:
            check.fault(f"chain forks or ends at net {net.name} after {len(chain)} flops: {targets[:4]}")
            break
        instance, _ = targets[0]
        if instance == "PIN":
            break
        if instance in visited:
            check.fault(f"chain loops at {instance}")
            break
        visited.add(instance)
        chain.append(instance)
        net = net_of.get((instance, "QN"))
        if net is None:
            check.fault(f"flop {instance} has no QN net")
            break
    check.note(f"scan chain {scan_in} -> {scan_out}: {len(chain)} of {len(flops)} scan flops")
    missing = set(flops) - visited
    if missing:
        check.fault(f"{len(missing)} scan flops off the chain, such as {sorted(missing)[0]}")

    enable = net_of.get(("PIN", scan_enable))
    enabled = {instance for instance, _ in loads(enable, "SE")} if enable else set()
    if set(flops) - enabled:
        check.fault(f"{len(set(flops) - enabled)} scan flops whose SE does not come from {scan_enable}")


def main():
    parser = argparse.ArgumentParser(description="Utilization, bands, pins, layers and the scan chain of the tile in a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--utilization", type=float, help="target at the floorplan; checks it and the bands")
    parser.add_argument("--bands", nargs="*", default=["south", "middle"], help="bands from south to north")
    parser.add_argument("--scan", action="store_true", help="checks the stitched scan chain")
    args = parser.parse_args()

    design = read_def(args.def_file)
    macros = read_lef_macros(args.lef[1:])
    check = Check()
    unknown = sorted({component.master for component in design.components.values()} - set(macros))
    if unknown:
        check.fault(f"cells missing from the LEF: {', '.join(unknown[:5])}")
    else:
        if args.utilization:
            check_density(check, design, macros, args.utilization, args.bands)
        if args.scan:
            check_scan(check, design, macros, "scan_in", "scan_out", "scan_en")
    check_pins(check, design)
    check_layers(check, design, read_lef_vias(args.lef[:1]))

    print(f"floorplan check: {args.def_file}")
    for note in check.notes:
        print(f"  {note}")
    for fault in check.faults[:30]:
        print(f"  FAULT {fault}")
    print("FAIL" if check.faults else "PASS", f"{len(check.faults)} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
