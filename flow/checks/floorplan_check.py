#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

from layout_files import read_def, read_lef_macros, read_lef_vias
from netlist import Netlist

TOP_METAL = 5
SCAN_CHAINS = 4
TILE_SCAN_FLOPS = 3501  # the tile's scan flops, dealt into SCAN_CHAINS strips as the layout flow deals them


def tile_chain_flops(index):
    """The length of tile chain index, which the top counts: the chains differ by one flop at most."""
    return (index + 1) * TILE_SCAN_FLOPS // SCAN_CHAINS - index * TILE_SCAN_FLOPS // SCAN_CHAINS


CHAIN_LIMIT = 1000
CHAIN_SPREAD = 0.01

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


# SCAN CHAINS
def check_scan(check, design, macros, chains, scan_enable):
    netlist = Netlist(design, macros)
    flops = sorted(name for name in design.components if netlist.is_scan_flop(name))
    plain = [name for name, component in design.components.items()
             if re.match(r"(DFF|DHL|DLL)", component.master)]
    for name in plain[:10]:
        check.fault(f"flop {name} ({design.components[name].master}) has no scan input")

    ports = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    if len(ports) != chains:
        check.fault(f"{len(ports)} scan_in ports, wanted {chains}")

    # Chains from scan_in to scan_out
    chain_of = {}
    lengths = []
    for index in range(chains):
        chain = netlist.walk_chain(f"scan_in[{index}]")
        members = chain.flops()
        lengths.append(len(members))
        if chain.end != f"scan_out[{index}]":
            check.fault(f"chain {index} {chain.end} after {len(members)} flops, wanted scan_out[{index}]")
        for flop in members:
            if flop in chain_of:
                check.fault(f"flop {flop} is on chains {chain_of[flop]} and {index}")
            chain_of[flop] = index
        if len(members) > CHAIN_LIMIT:
            check.fault(f"chain {index} holds {len(members)} flops, over {CHAIN_LIMIT}")
        if len(members) != tile_chain_flops(index):
            check.fault(f"chain {index} holds {len(members)} flops, the top counts {tile_chain_flops(index)}")

        clocks = Counter(netlist.clock_port(flop) or "no port" for flop in members)
        if len(clocks) > 1:
            check.fault(f"chain {index} holds flops of {len(clocks)} clocks: "
                        + ", ".join(f"{port} ({count})" for port, count in clocks.most_common()))
        check.note(f"scan chain {index}: scan_in[{index}] to {chain.end}, {len(members)} flops on "
                   f"{'/'.join(sorted(clocks)) or 'no clock'}")

    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
        check.fault(f"chains of {min(lengths)} to {max(lengths)} flops differ by over {100 * CHAIN_SPREAD:.0f}%")
    missing = [name for name in flops if name not in chain_of]
    if missing:
        check.fault(f"{len(missing)} scan flops off every chain, such as {missing[0]}")

    # Shift enable
    short = [name for name in flops if netlist.trace_back(name, "SE").port != scan_enable]
    if short:
        check.fault(f"{len(short)} scan flops whose SE does not come from {scan_enable}, such as {short[0]}")


def main():
    parser = argparse.ArgumentParser(description="Utilization, bands, pins, layers and the scan chains of the tile in a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--utilization", type=float, help="target at the floorplan; checks it and the bands")
    parser.add_argument("--bands", nargs="*", default=["south", "middle"], help="bands from south to north")
    parser.add_argument("--scan", action="store_true", help="checks the stitched scan chains")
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
            check_scan(check, design, macros, SCAN_CHAINS, "scan_en")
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
