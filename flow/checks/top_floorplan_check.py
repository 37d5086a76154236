#!/usr/bin/env python3
import argparse
import re
import sys
import traceback
from pathlib import Path

from floorplan_check import CHAIN_LIMIT, metal_levels, tile_chain_flops
from layout_files import read_def, read_lef_macros, read_lef_vias, statements
from netlist import Netlist

TILE_MASTER = "xtc_tile"
GROUPS = 4
WIRES = 4
CHANNEL_MAX = 10.0
WEST_BAND = 10.368
SOUTH_BAND = 10.032
EDGE_BAND = 10.0  # east and north, topped up to the site and row grid
GRID_ACROSS = 0.432
GRID_UP = 0.048
MIDDLE_SPAN = 280.0
PIN_DEPTH = 0.5
TOP_SIGNAL_METAL = 7
SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_STRAPS = ("M8", "M9")
SCAN_CHAINS = 67
TILE_CHAINS = 4  # in each tile
TILE_CHAIN_COUNT = GROUPS * WIRES * TILE_CHAINS
TILE_CLOCK_PIN = "rx_clk"
TILE_CLOCK = "rx_clk"
TOP_CHAIN_CLOCKS = {64: "rx_clk", 65: "rx_clk", 66: "fab_clk"}
SLVT_LIMIT = 0.20  # the physical plan's budget
SHOWN_FAULTS = 6

# Edge, layer and whether the pin must lie in the middle of its edge, first match wins
PIN_RULES = [
    (r"rx_clk|adc_sample\[\d+\]|tx_symbol\[\d+\]", "south", "M5", False),
    (r"dec_\w+(\[\d+\])?|cfg_\w+(\[\d+\])?|rx_rst_n|scan_\w+(\[\d+\])?", "north", "M5", False),
    (r"fab_clk|fab_rst_n|pt_in_data\[\d+\]", "west", "M4", True),
    (r"pt_out_data\[\d+\]", "east", "M4", True),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def tile_name(group, wire):
    return f"u_tile_g{group}_w{wire}"


def dbu(design, microns):
    return round(microns * design.units)


def um(design, value):
    return f"{design.microns(value):.3f}"


def span(design, values):
    low, high = min(values), max(values)
    return um(design, low) if low == high else f"{um(design, low)} to {um(design, high)}"


def tile_boxes(design, macros):
    macro = macros.get(TILE_MASTER)
    if macro is None:
        return {}
    boxes = {}
    for group in range(GROUPS):
        for wire in range(WIRES):
            component = design.components.get(tile_name(group, wire))
            if component is None or component.master != TILE_MASTER or component.status == "UNPLACED":
                continue
            width, height = dbu(design, macro.width), dbu(design, macro.height)
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[group, wire] = (component.x, component.y, component.x + width, component.y + height)
    return boxes


# OUTLINE
def check_outline(design):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    faults = []
    if width <= 0 or height <= 0:
        return "no die area", ["no die area"]
    if height <= width:
        faults.append(f"outline {um(design, width)} x {um(design, height)} um is not taller than it is wide")
        return f"{um(design, width)} x {um(design, height)} um", faults
    return f"{um(design, width)} x {um(design, height)} um, {height / width:.2f} times as tall as wide", faults


# TILES
def check_tiles(design, macros, boxes):
    faults = []
    if TILE_MASTER not in macros:
        return "no tile abstract", [f"macro {TILE_MASTER} missing from the LEF"]

    for group in range(GROUPS):
        for wire in range(WIRES):
            name = tile_name(group, wire)
            component = design.components.get(name)
            if component is None:
                faults.append(f"{name} missing")
            elif component.master != TILE_MASTER:
                faults.append(f"{name} is a {component.master}")
            elif component.status != "FIXED":
                faults.append(f"{name} is {component.status}, not FIXED")
    expected = {tile_name(group, wire) for group in range(GROUPS) for wire in range(WIRES)}
    extra = sorted(name for name, component in design.components.items()
                   if component.master == TILE_MASTER and name not in expected)
    if extra:
        faults.append(f"{len(extra)} tiles not in the plan, such as {extra[0]}")

    across, up = dbu(design, GRID_ACROSS), dbu(design, GRID_UP)
    for (group, wire), box in sorted(boxes.items()):
        if (box[0] - design.die[0]) % across or (box[1] - design.die[1]) % up:
            faults.append(f"{tile_name(group, wire)} at ({um(design, box[0])}, {um(design, box[1])}) is off the "
                          f"{GRID_ACROSS} x {GRID_UP} um grid")

    # Rows from the south, wires from the west
    for group in range(GROUPS):
        row = [boxes[group, wire] for wire in range(WIRES) if (group, wire) in boxes]
        if len({box[1] for box in row}) > 1:
            faults.append(f"row {group} is not level: y {span(design, [box[1] for box in row])} um")
        for wire in range(1, WIRES):
            if (group, wire) in boxes and (group, wire - 1) in boxes \
                    and boxes[group, wire][0] <= boxes[group, wire - 1][0]:
                faults.append(f"{tile_name(group, wire)} is not east of {tile_name(group, wire - 1)}")
            if group and (group, wire) in boxes and (group - 1, wire) in boxes \
                    and boxes[group, wire][1] <= boxes[group - 1, wire][1]:
                faults.append(f"{tile_name(group, wire)} is not north of {tile_name(group - 1, wire)}")
    for wire in range(WIRES):
        column = [boxes[group, wire][0] for group in range(GROUPS) if (group, wire) in boxes]
        if len(set(column)) > 1:
            faults.append(f"column {wire} is not aligned: x {span(design, column)} um")

    placed = sorted(boxes.items())
    for index, (first, a) in enumerate(placed):
        for second, b in placed[index + 1:]:
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                faults.append(f"{tile_name(*first)} overlaps {tile_name(*second)}")

    fixed = sum(1 for name in expected if name in design.components and design.components[name].status == "FIXED")
    rows = "/".join(um(design, boxes[group, 0][1]) for group in range(GROUPS) if (group, 0) in boxes)
    columns = "/".join(um(design, boxes[0, wire][0]) for wire in range(WIRES) if (0, wire) in boxes)
    summary = f"{len(boxes)} of {GROUPS * WIRES} placed, {fixed} FIXED, rows at y {rows}, columns at x {columns} um"
    return summary, faults


# CHANNELS
def check_channels(design, boxes):
    faults = []
    limit = dbu(design, CHANNEL_MAX)
    gaps = {"across": [], "up": []}
    for group in range(GROUPS):
        for wire in range(WIRES):
            pairs = []
            if wire + 1 < WIRES:
                pairs.append(("across", (group, wire + 1), 0, 2))
            if group + 1 < GROUPS:
                pairs.append(("up", (group + 1, wire), 1, 3))
            for direction, other, low, high in pairs:
                if (group, wire) not in boxes or other not in boxes:
                    faults.append(f"channel {direction} from {tile_name(group, wire)} not measured, a tile is missing")
                    continue
                gap = boxes[other][low] - boxes[group, wire][high]
                gaps[direction].append(gap)
                if gap > limit:
                    faults.append(f"channel {direction} from {tile_name(group, wire)} to {tile_name(*other)} is "
                                  f"{um(design, gap)} um, over {CHANNEL_MAX:.0f} um")
                elif gap <= 0:
                    faults.append(f"no channel {direction} from {tile_name(group, wire)} to {tile_name(*other)}")
    summary = ", ".join(f"{direction} {span(design, values)} um" for direction, values in gaps.items() if values)
    return f"{summary or 'none measured'}, at most {CHANNEL_MAX:.0f} um", faults


# BANDS
def check_bands(design, boxes):
    faults = []
    if len(boxes) < GROUPS * WIRES:
        faults.append("bands not measured along missing tiles")
    x0, y0, x1, y1 = design.die
    site = design.rows[0][3] if design.rows else 0
    row = design.row_height() if len(design.rows) > 1 else 0
    edges = {
        "west": ([boxes[key][0] - x0 for key in boxes if key[1] == 0], dbu(design, WEST_BAND), 0),
        "south": ([boxes[key][1] - y0 for key in boxes if key[0] == 0], dbu(design, SOUTH_BAND), 0),
        "east": ([x1 - boxes[key][2] for key in boxes if key[1] == WIRES - 1], dbu(design, EDGE_BAND), site),
        "north": ([y1 - boxes[key][3] for key in boxes if key[0] == GROUPS - 1], dbu(design, EDGE_BAND), row),
    }
    widths = []
    for edge, (values, width, rest) in edges.items():
        if not values:
            faults.append(f"{edge} band not measured")
            continue
        widths.append(f"{edge} {span(design, values)}")
        for value in values:
            if not width <= value <= width + max(rest - 1, 0):
                wanted = um(design, width) if not rest else f"{um(design, width)} to {um(design, width + rest)}"
                faults.append(f"{edge} band {um(design, value)} um, wanted {wanted} um")
                break

    # Band regions against the tile edges
    if len(boxes) == GROUPS * WIRES and design.rows:
        left, bottom, right, top = design.core()
        west = boxes[0, 0][0]
        east = boxes[0, WIRES - 1][2]
        middle = (y0 + y1) // 2
        half = dbu(design, MIDDLE_SPAN) // 2
        wanted = {
            "south": (left, bottom, right, boxes[0, 0][1]),
            "north": (left, boxes[GROUPS - 1, 0][3], right, top),
            "west": (left, middle - half, west, middle + half),
            "east": (east, middle - half, right, middle + half),
        }
        for group in range(GROUPS - 1):
            wanted[f"group{group}"] = (west, boxes[group, 0][3], east, boxes[group + 1, 0][1])
        for name, box in wanted.items():
            found = design.regions.get(name)
            if found is None:
                faults.append(f"band region {name} missing")
            elif tuple(found) != box:
                faults.append(f"band region {name} is ({', '.join(um(design, v) for v in found)}), wanted "
                              f"({', '.join(um(design, v) for v in box)})")
    return f"{', '.join(widths)} um, regions {len(design.regions)}", faults


# PINS
def pin_edge(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check_pins(design):
    faults = []
    x0, y0, x1, y1 = design.die
    half = dbu(design, MIDDLE_SPAN) // 2
    middle = {"west": (y0 + y1) // 2, "east": (y0 + y1) // 2, "south": (x0 + x1) // 2, "north": (x0 + x1) // 2}
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    centred = 0
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signals:
        faults.append("no signal pins")
    for pin in sorted(signals, key=lambda pin: pin.name):
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], pin.name)), None)
        if rule is None:
            faults.append(f"pin {pin.name} has no edge in the plan")
            continue
        _, wanted, layer, centre = rule
        edge, distance = pin_edge(design, pin)
        if edge != wanted or distance > dbu(design, PIN_DEPTH):
            faults.append(f"pin {pin.name} on the {edge} edge ({um(design, distance)} um in), wanted {wanted}")
            continue
        counts[edge] += 1
        if pin.layers != [layer]:
            faults.append(f"pin {pin.name} on {' '.join(pin.layers)}, wanted {layer}")
        if centre:
            along = pin.y if edge in ("west", "east") else pin.x
            if abs(along - middle[edge]) > half:
                faults.append(f"pin {pin.name} at {um(design, along)} um, outside the middle {MIDDLE_SPAN:.0f} um "
                              f"of the {edge} edge")
            else:
                centred += 1

    for name in SUPPLY_NETS:
        pin = design.pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name} missing")
        elif set(pin.layers) != {"M9"}:
            faults.append(f"supply pin {name} on {' '.join(sorted(set(pin.layers)))}, wanted M9")
    low = um(design, (y0 + y1) // 2 - half)
    high = um(design, (y0 + y1) // 2 + half)
    summary = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    return f"{summary}; {centred} west and east pins within {low} to {high} um", faults


# ROUTING LAYERS
def strap_layers(path):
    """Layers on which each special net has stripes drawn as wires, vias left out."""
    lines = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("SPECIALNETS")
            elif line.startswith("END SPECIALNETS"):
                break
            else:
                lines.append(line)
    layers = {}
    for statement in statements(lines):
        name = statement.split()[1]
        layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+[1-9]\d*\s+\+\s+SHAPE\s+STRIPE"
                                      r"\s+\([^)]*\)\s+\(", statement))
    return layers


def check_layers(design, def_path, lef_vias, routed):
    faults = []
    vias = dict(lef_vias)
    vias.update(design.vias)
    used = set()
    wired = 0
    high = []
    for net in design.nets.values():
        levels = metal_levels(net.words, vias)
        if not levels:
            continue
        wired += 1
        used |= levels
        if max(levels) > TOP_SIGNAL_METAL:
            high.append(f"net {net.name} reaches M{max(levels)}")
    faults += high[:SHOWN_FAULTS]
    if len(high) > SHOWN_FAULTS:
        faults.append(f"{len(high)} nets above M{TOP_SIGNAL_METAL} in all")
    if routed and not wired:
        faults.append("no signal wiring in a DEF checked as routed")

    straps = strap_layers(def_path)
    for name in SUPPLY_NETS:
        missing = [layer for layer in SUPPLY_STRAPS if layer not in straps.get(name, set())]
        if missing:
            faults.append(f"{name} has no straps on {' '.join(missing)}")
    signal = f"{wired} signal nets wired on M{min(used)} to M{max(used)}" if wired else "no signal wiring"
    supply = ", ".join(f"{name} {' '.join(sorted(straps.get(name, set()))) or 'none'}" for name in SUPPLY_NETS)
    return f"{signal} (limit M{TOP_SIGNAL_METAL}); supply straps {supply}", faults


# SCAN CHAINS
def tile_chain(chain):
    return tile_name(chain // (WIRES * TILE_CHAINS), (chain // TILE_CHAINS) % WIRES), chain % TILE_CHAINS


def check_scan(design, macros, stitched):
    faults = []
    unknown = sorted({component.master for component in design.components.values()} - set(macros))
    if unknown:
        return "not traced", [f"cells missing from the LEF: {', '.join(unknown[:5])}"]
    netlist = Netlist(design, macros)

    flops = sorted(name for name in design.components if netlist.is_scan_flop(name))
    plain = sorted(name for name, component in design.components.items()
                   if re.match(r"(DFF|DHL|DLL)", component.master))
    for name in plain[:SHOWN_FAULTS]:
        faults.append(f"flop {name} ({design.components[name].master}) has no scan input")
    if len(plain) > SHOWN_FAULTS:
        faults.append(f"{len(plain)} flops without scan input in all")
    ports = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    if len(ports) != SCAN_CHAINS:
        faults.append(f"{len(ports)} scan_in ports, wanted {SCAN_CHAINS}")

    # Each chain from its scan input
    chain_of = {}
    closed = 0
    top_lengths = []
    longest = 0
    for index in range(SCAN_CHAINS):
        chain = netlist.walk_chain(f"scan_in[{index}]")
        members = chain.flops()
        blocks = chain.blocks()
        for link in chain.links:
            if link in chain_of:
                faults.append(f"chain {index} meets {link} of chain {chain_of[link]}")
            chain_of[link] = index
        closed += chain.end == f"scan_out[{index}]"
        passed = " ".join([f"{tile} scan_in[{pin}]" for tile, pin in blocks] + members[:2]) or "nothing"

        if index < TILE_CHAIN_COUNT:
            expected = [tile_chain(index)]
            if not stitched:
                if blocks[:1] != expected:
                    faults.append(f"chain {index} reaches {passed} ({chain.end}), wanted "
                                  f"{expected[0][0]} scan_in[{expected[0][1]}]")
                continue
            if blocks != expected or members:
                faults.append(f"chain {index} passes {passed}, wanted {expected[0][0]} scan_in[{expected[0][1]}] "
                              f"and buffers alone")
            length = sum(tile_chain_flops(pin) for _, pin in blocks) + len(members)
            clocks = {netlist.clock_port(tile, TILE_CLOCK_PIN) or "no port" for tile, _ in blocks}
            wanted_clock = TILE_CLOCK
        else:
            if not stitched:
                continue
            if blocks:
                faults.append(f"chain {index} passes tiles: {passed}")
            length = len(members) + sum(tile_chain_flops(pin) for _, pin in blocks)
            clocks = {netlist.clock_port(flop) or "no port" for flop in members}
            wanted_clock = TOP_CHAIN_CLOCKS[index]
            top_lengths.append(f"{len(members)} {'/'.join(sorted(clocks)) or 'no clock'}")
            if not members:
                faults.append(f"chain {index} holds no flops")
        longest = max(longest, length)

        if chain.end != f"scan_out[{index}]":
            faults.append(f"chain {index} {chain.end} after {len(blocks)} tiles and {len(members)} flops, "
                          f"wanted scan_out[{index}]")
        if length > CHAIN_LIMIT:
            faults.append(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        if len(clocks) > 1:
            faults.append(f"chain {index} holds flops of {len(clocks)} clocks: {', '.join(sorted(clocks))}")
        elif clocks and clocks != {wanted_clock}:
            faults.append(f"chain {index} holds flops of {clocks.pop()}, wanted {wanted_clock}")

    if stitched:
        missing = [name for name in flops if name not in chain_of]
        if missing:
            faults.append(f"{len(missing)} scan flops off every chain, such as {missing[0]}")

    # Shift enable
    tiles_all = [tile_name(group, wire) for group in range(GROUPS) for wire in range(WIRES)]
    short = [name for name in flops if netlist.trace_back(name, "SE").port != "scan_en"]
    short += [name for name in tiles_all
              if name in design.components and netlist.trace_back(name, "scan_en").port != "scan_en"]
    if short:
        faults.append(f"{len(short)} scan flops and tiles whose enable does not come from scan_en, such as {short[0]}")

    if stitched:
        summary = f"{closed} of {SCAN_CHAINS} chains reach their scan_out, {TILE_CHAIN_COUNT} tile chains of " \
                  f"{'/'.join(str(tile_chain_flops(pin)) for pin in range(TILE_CHAINS))} flops, top chains {', '.join(top_lengths)}, longest {longest} of " \
                  f"{CHAIN_LIMIT}, {len(flops)} top scan flops"
    else:
        summary = f"not stitched, {TILE_CHAIN_COUNT} tile chains traced from their ports into the tiles, " \
                  f"{len(flops)} top scan flops"
    return summary, faults


# SLVT SHARE
def check_slvt(design):
    counts = {}
    for component in design.components.values():
        found = CELL.match(component.master)
        if found and not PHYSICAL.match(found.group(1)):
            counts[found.group(2)] = counts.get(found.group(2), 0) + 1
    total = sum(counts.values())
    if not total:
        return "no standard cells", ["no top cells to count"]
    share = counts.get("SL", 0) / total
    faults = []
    if share > SLVT_LIMIT:
        faults.append(f"SLVT {100 * share:.1f}% of the top's cells, over {100 * SLVT_LIMIT:.0f}%")
    return f"{100 * share:.1f}% of {total} top cells ({counts.get('SL', 0)} SLVT), at most " \
           f"{100 * SLVT_LIMIT:.0f}%", faults


def main():
    parser = argparse.ArgumentParser(description="Holds the top's DEF to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and tile LEFs")
    parser.add_argument("--scan", action="store_true", help="the chains are stitched: trace them to scan_out")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold signal wiring")
    args = parser.parse_args()

    missing = [path for path in [args.def_file] + args.lef if not Path(path).is_file()]
    if missing:
        print(f"TOP FLOORPLAN FAIL: missing input {' '.join(missing)}")
        return 2
    if len(args.lef) < 2:
        print("TOP FLOORPLAN FAIL: wanted the technology LEF and the cell and tile LEFs")
        return 2

    try:
        design = read_def(args.def_file)
        macros = read_lef_macros(args.lef[1:])
        lef_vias = read_lef_vias(args.lef[:1])
        boxes = tile_boxes(design, macros)
        results = [
            ("outline", check_outline(design)),
            ("tiles", check_tiles(design, macros, boxes)),
            ("channels", check_channels(design, boxes)),
            ("bands", check_bands(design, boxes)),
            ("pins", check_pins(design)),
            ("layers", check_layers(design, args.def_file, lef_vias, args.routed)),
            ("scan", check_scan(design, macros, args.scan)),
            ("slvt", check_slvt(design)),
        ]
    except Exception:
        traceback.print_exc()
        print(f"TOP FLOORPLAN FAIL: the check stopped on {args.def_file}")
        return 2

    print(f"top floorplan check: {args.def_file}")
    failed = []
    for name, (summary, faults) in results:
        print(f"  {name:<9}{'FAIL' if faults else 'PASS'}  {summary}")
        for fault in faults[:SHOWN_FAULTS]:
            print(f"             FAULT {fault}")
        if len(faults) > SHOWN_FAULTS:
            print(f"             and {len(faults) - SHOWN_FAULTS} more faults")
        if faults:
            failed.append(name)
    if failed:
        print(f"TOP FLOORPLAN FAIL: {len(failed)} of {len(results)} targets missed ({', '.join(failed)}) "
              f"in {args.def_file}")
        return 1
    print(f"TOP FLOORPLAN PASS: {len(results)} targets met in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
