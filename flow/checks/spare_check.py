#!/usr/bin/env python3
import argparse
import math
import re
import sys
import traceback
from pathlib import Path

from layout_files import read_def, read_lef_macros
from netlist import CLOCK_GATE, SCAN_IN_PORT, SCAN_OUT_PORT, Netlist

GROUP_CELLS = [
    ("INVx1", 2), ("BUFx2", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("AND2x2", 1), ("OR2x2", 1), ("XOR2x1", 1),
    ("XNOR2x1", 1), ("AOI22x1", 1), ("OAI22x1", 1), ("AO22x1", 1), ("OA22x2", 1), ("SDFHx1", 2),
]
CELL_SUFFIX = "_ASAP7_75t_L"
TIE_CELL = "TIELOx1_ASAP7_75t_L"
TIE_PIN = "L"
SPARE = re.compile(r"^spare_g(\d+)_(tie|\d+)$")
SUPPLY_PINS = ("VDD", "VSS")
SHOWN_FAULTS = 30


def group_masters():
    masters = {"tie": TIE_CELL}
    index = 0
    for base, count in GROUP_CELLS:
        for _ in range(count):
            masters[str(index)] = base + CELL_SUFFIX
            index += 1
    return masters


def um(design, value):
    return f"{design.microns(value):.3f}"


# INPUTS
def read_layout(path, label):
    """A DEF whose sections hold as many statements as their headers declare."""
    if not Path(path).is_file():
        return None, [f"{label} {path} missing"]
    design = read_def(path)
    faults = []
    parsed = {"COMPONENTS": design.components, "PINS": design.pins, "NETS": design.nets}
    for section, items in parsed.items():
        if section not in design.declared:
            faults.append(f"{label} {path} has no {section} section")
        elif design.declared[section] != len(items):
            faults.append(f"{label} {path}: {len(items)} of {design.declared[section]} {section} statements read")
    return design, faults


def read_used(path):
    """Spares that a fix uses, from a list with the header instance and use."""
    if not Path(path).is_file():
        return {}, [f"used list {path} missing"]
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "use"]:
        return {}, [f"used list {path} does not begin with the header instance<TAB>use"]
    used = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 2 or not all(fields):
            faults.append(f"used list {path} line {number} is not an instance and its use: {line.strip()}")
        elif fields[0] in used:
            faults.append(f"used list {path} names {fields[0]} twice")
        else:
            used[fields[0]] = fields[1]
    return used, faults


def spare_cells(design):
    groups = {}
    for name, component in design.components.items():
        found = SPARE.match(name)
        if found:
            groups.setdefault(int(found.group(1)), {})[found.group(2)] = component
    return groups


def cell_centre(design, macros, component):
    macro = macros[component.master]
    width, height = macro.width * design.units, macro.height * design.units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


# GROUPS
def check_groups(design, macros, groups, expected):
    faults = []
    wanted = group_masters()
    for index in range(expected):
        cells = groups.get(index)
        if not cells:
            faults.append(f"group spare_g{index} missing")
            continue
        missing = [suffix for suffix in wanted if suffix not in cells]
        extra = sorted(suffix for suffix in cells if suffix not in wanted)
        if missing or extra:
            faults.append(f"group spare_g{index} holds {len(cells)} cells, wanted {len(wanted)}"
                          + (f", missing {' '.join(f'spare_g{index}_{s}' for s in missing)}" if missing else "")
                          + (f", extra {' '.join(f'spare_g{index}_{s}' for s in extra)}" if extra else ""))
        for suffix, component in sorted(cells.items()):
            if suffix in wanted and component.master != wanted[suffix]:
                faults.append(f"{component.name} is a {component.master}, wanted {wanted[suffix]}")
    for index in sorted(set(groups) - set(range(expected))):
        faults.append(f"group spare_g{index} is not in the plan of {expected} groups")
    unknown = sorted({component.master for cells in groups.values() for component in cells.values()} - set(macros))
    if unknown:
        faults.append(f"spare masters missing from the LEF: {' '.join(unknown)}")
    return faults


# PLACEMENT
def check_placement(design, groups, reference):
    faults = []
    places = {}
    for cells in groups.values():
        for component in cells.values():
            place = "-"
            if component.status != "FIXED":
                faults.append(f"{component.name} is {component.status}, not FIXED")
            if reference is not None:
                before = reference.components.get(component.name)
                if before is None:
                    place = "new"
                    faults.append(f"{component.name} is not in the reference DEF")
                elif before.master != component.master:
                    place = "swapped"
                    faults.append(f"{component.name} is a {component.master}, a {before.master} in the reference DEF")
                elif (before.x, before.y, before.orient) != (component.x, component.y, component.orient):
                    place = "moved"
                    faults.append(f"{component.name} moved from ({um(design, before.x)}, {um(design, before.y)}) "
                                  f"{before.orient} to ({um(design, component.x)}, {um(design, component.y)}) "
                                  f"{component.orient}")
                else:
                    place = "same"
            places[component.name] = place
    if reference is not None:
        before = {name for cells in spare_cells(reference).values() for name in
                  (component.name for component in cells.values())}
        gone = sorted(before - set(places))
        if gone:
            faults.append(f"{len(gone)} spares of the reference DEF are gone, such as {gone[0]}")
    return places, faults


# CONNECTIONS
def connections(netlist, instance):
    cell = netlist.master(instance)
    if cell is None:
        return ""
    found = []
    for pin in cell.pins:
        if pin in SUPPLY_PINS:
            continue
        net = netlist.net_of.get((instance, pin))
        found.append(f"{pin}={net.name if net else '-'}")
    return " ".join(found)


def check_tie(netlist, index, cells):
    tie_name = f"spare_g{index}_low"
    tie = cells.get("tie")
    net = netlist.design.nets.get(tie_name)
    if tie is None:
        return None, []
    if net is None:
        return None, [f"tie net {tie_name} missing"]
    faults = []
    if netlist.net_of.get((tie.name, TIE_PIN)) is not net:
        found = netlist.net_of.get((tie.name, TIE_PIN))
        faults.append(f"{tie.name} {TIE_PIN} is on {found.name if found else 'no net'}, wanted {tie_name}")
    drivers = [f"{instance} {pin}" for instance, pin in netlist.drivers(net) if (instance, pin) != (tie.name, TIE_PIN)]
    if drivers:
        faults.append(f"tie net {tie_name} is also driven by {', '.join(drivers[:3])}")
    return net, faults


def check_gate(netlist, component, tie_net):
    faults = []
    for pin in netlist.pins(component.name, "INPUT"):
        net = netlist.net_of.get((component.name, pin))
        if net is not tie_net:
            faults.append(f"{component.name} {pin} is on {net.name if net else 'no net'}, not the group's tie net")
    for pin in netlist.pins(component.name, "OUTPUT"):
        net = netlist.net_of.get((component.name, pin))
        if net is not None:
            loads = [f"{instance} {load}" for instance, load in net.connections
                     if (instance, load) != (component.name, pin)]
            faults.append(f"{component.name} {pin} drives net {net.name}"
                          + (f" ({', '.join(loads[:3])})" if loads else ""))
    return faults


# USED SPARES
# A used spare keeps its site and master but joins the fix. Inputs that the fix leaves spare stay on the tie net.
def check_used_gate(netlist, component, tie_nets):
    faults = []
    name = component.name
    inputs = netlist.pins(name, "INPUT")
    tied = []
    for pin in inputs:
        net = netlist.net_of.get((name, pin))
        if net is None or not netlist.drivers(net):
            faults.append(f"{name} {pin} is on {net.name if net else 'no net'}, which nothing drives")
        elif net.name in tie_nets:
            tied.append(pin)
    loaded = []
    for pin in netlist.pins(name, "OUTPUT"):
        net = netlist.net_of.get((name, pin))
        loads = [connection for connection in net.connections if connection != (name, pin)] if net else []
        if loads:
            loaded.append(pin)
            drivers = netlist.drivers(net)
            if len(drivers) != 1:
                faults.append(f"{name} {pin} shares net {net.name} with {len(drivers) - 1} other drivers")
    if len(tied) == len(inputs) and not loaded:
        return [f"{name} is listed as used but has every input on its tie net and an open output"]
    if len(tied) == len(inputs):
        faults.append(f"{name} is listed as used but has every input on its tie net")
    if not loaded:
        faults.append(f"{name} is listed as used but its output drives nothing")
    return faults


def foreign_loads(netlist, component, spares):
    """Cells other than spares that a tie cell drives."""
    net = netlist.net_of.get((component.name, TIE_PIN))
    if net is None:
        return []
    return sorted(instance for instance, _ in net.connections if instance != component.name and instance not in spares)


def functional_loads(netlist, name, pin):
    """Loads of a flop's output other than its scan chain."""
    net = netlist.net_of.get((name, pin))
    if net is None:
        return []
    chain, repeaters = netlist.scan_loads(net)
    return [(instance, load) for instance, load in net.connections
            if (instance, load) != (name, pin) and (instance, load) not in chain and instance not in repeaters]


def clock_text(trace):
    if trace.stop:
        return f"stops: {trace.stop}"
    return f"{trace.port} through {len(trace.cells)} cells"


def check_flop(netlist, component, tie_net, clock, scan_enable, listed=False, tie_nets=()):
    faults = []
    name = component.name
    net = netlist.net_of.get((name, "D"))
    if not listed:
        if net is None or net is not tie_net:
            faults.append(f"{name} D is on {net.name if net else 'no net'}, not the group's tie net")
    else:
        output = netlist.flop_output(name)
        loads = functional_loads(netlist, name, output) if output else []
        tied = net is not None and net.name in tie_nets
        if tied and not loads:
            faults.append(f"{name} is listed as used but has D on its tie net and {output} on its scan chain alone")
        else:
            if tied:
                faults.append(f"{name} is listed as used but has D on its tie net")
            elif net is None or not netlist.drivers(net):
                faults.append(f"{name} D is on {net.name if net else 'no net'}, which nothing drives")
            if not loads:
                faults.append(f"{name} is listed as used but {output} drives its scan chain alone")

    # Shift enable
    enable = netlist.trace_back(name, "SE")
    if enable.port != scan_enable or enable.inversions % 2:
        reason = enable.stop or (f"port {enable.port}" if enable.port != scan_enable else "an inverted scan_en")
        faults.append(f"{name} SE does not come from {scan_enable} through buffers ({reason})")

    # Clock, free running
    trace = netlist.trace_back(name, "CLK")
    if trace.stop:
        stopper = trace.cells[-1] if trace.cells else None
        if stopper and CLOCK_GATE.match(stopper[1]):
            faults.append(f"{name} CLK is gated by {stopper[0]} ({stopper[1]})")
        else:
            faults.append(f"{name} CLK trace stops: {trace.stop}")
    elif clock and trace.port != clock:
        faults.append(f"{name} CLK comes from port {trace.port}, wanted {clock}")
    elif trace.inversions % 2:
        faults.append(f"{name} CLK is {trace.port} inverted")

    # Scan links
    source = netlist.trace_back(name, "SI")
    instance, pin = source.source or (None, None)
    if source.port:
        if not SCAN_IN_PORT.match(source.port):
            faults.append(f"{name} SI comes from port {source.port}, not a scan input")
    elif instance is None:
        faults.append(f"{name} SI is on no scan chain ({source.stop})")
    else:
        from_flop = netlist.is_scan_flop(instance) and pin == netlist.flop_output(instance)
        from_block = netlist.is_block(instance) and SCAN_OUT_PORT.match(pin)
        if not (from_flop or from_block):
            faults.append(f"{name} SI is on no scan chain ({source.stop})")
    output = netlist.flop_output(name)
    net = netlist.net_of.get((name, output)) if output else None
    found = netlist.scan_loads(net)[0] if net else []
    if len(found) != 1:
        faults.append(f"{name} {output} reaches {len(found)} scan inputs or scan outputs, wanted one")
    return trace, faults


# REACH
def check_reach(design, macros, netlist, groups, reach):
    centres = {}
    for index, cells in groups.items():
        points = [cell_centre(design, macros, component) for component in cells.values()]
        centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [name for name in design.components
                 if netlist.is_scan_flop(name) and not SPARE.match(name)]
    if not registers or not centres:
        return "", [f"reach not measured: {len(registers)} registers, {len(centres)} groups"]
    worst = (-1.0, "", 0)
    far = []
    for name in registers:
        x, y = cell_centre(design, macros, design.components[name])
        distance, nearest = min((math.hypot(x - gx, y - gy) / design.units, index)
                                for index, (gx, gy) in centres.items())
        if distance > worst[0]:
            worst = (distance, name, nearest)
        if distance > reach:
            far.append(name)
    faults = []
    if far:
        faults.append(f"{len(far)} registers lie over {reach:g} um from every group, the farthest {worst[1]} "
                      f"{worst[0]:.1f} um from spare_g{worst[2]}")
    return f"farthest of {len(registers)} registers {worst[0]:.1f} um from spare_g{worst[2]} " \
           f"(limit {reach:g} um)", faults


def chain_positions(netlist):
    positions = {}
    ports = sorted((name for name in netlist.design.pins if SCAN_IN_PORT.match(name)),
                   key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for port in ports:
        chain = netlist.walk_chain(port)
        flops = chain.flops()
        for place, flop in enumerate(flops):
            positions[flop] = f"{port} {place + 1}/{len(flops)}"
    return positions


def write_table(path, rows, used):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    header = ["group", "instance", "master", "x_um", "y_um", "orient", "status", "reference", "clock", "chain",
              "connections"] + (["use"] if used else [])
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


def run(args):
    notes = []
    faults = []
    missing = [path for path in args.lef if not Path(path).is_file()]
    if missing:
        return notes, [f"LEF {' '.join(missing)} missing"], None
    design, problems = read_layout(args.def_file, "DEF")
    faults += problems
    reference = None
    if args.reference:
        reference, problems = read_layout(args.reference, "reference DEF")
        faults += problems
    used = None
    if args.used:
        used, problems = read_used(args.used)
        faults += problems
    if faults:
        return notes, faults, None

    macros = read_lef_macros(args.lef)
    netlist = Netlist(design, macros)
    groups = spare_cells(design)
    faults += check_groups(design, macros, groups, args.groups)
    if any(fault.startswith("spare masters missing") for fault in faults):
        return notes, faults, None
    cells = sum(len(group) for group in groups.values())
    notes.append(f"{len(groups)} groups, {cells} cells")

    places, problems = check_placement(design, groups, reference)
    faults += problems
    fixed = sum(1 for group in groups.values() for component in group.values() if component.status == "FIXED")
    moved = sum(1 for place in places.values() if place != "same")
    notes.append(f"{fixed} of {cells} FIXED" + (f", {moved} off their place in {args.reference}" if reference else ""))

    # Used spares
    spares = {component.name for group in groups.values() for component in group.values()}
    tie_nets = {f"spare_g{index}_low" for index in groups}
    if used is not None:
        strangers = sorted(name for name in used if name not in spares)
        for name in strangers:
            faults.append(f"{name} of the used list is no spare of {args.def_file}")
        notes.append(f"{len(used) - len(strangers)} spares used by the fix, as {args.used} lists")

    group_clocks = dict(item.split("=", 1) for item in args.group_clock)
    positions = chain_positions(netlist)
    rows = []
    clocks = {}
    for index in sorted(groups):
        group = groups[index]
        tie_net, problems = check_tie(netlist, index, group)
        faults += problems
        clock = group_clocks.get(f"spare_g{index}", args.clock)
        for suffix in sorted(group, key=lambda suffix: (suffix != "tie", int(suffix) if suffix.isdigit() else 0)):
            component = group[suffix]
            listed = used is not None and component.name in used
            clock_found = chain = "-"
            if suffix == "tie":
                loads = foreign_loads(netlist, component, spares)
                if listed and not loads:
                    faults.append(f"{component.name} is listed as used but ties spares alone")
                elif used is not None and not listed and loads:
                    faults.append(f"{component.name} ties {len(loads)} cells that are no spares, such as {loads[0]}")
            elif component.master.startswith("SDF"):
                trace, problems = check_flop(netlist, component, tie_net, clock, args.scan_enable, listed, tie_nets)
                faults += problems
                clock_found = clock_text(trace)
                chain = positions.get(component.name, "-")
                if trace.port and not trace.stop:
                    clocks.setdefault(index, set()).add(trace.port)
            elif listed:
                faults += check_used_gate(netlist, component, tie_nets)
            else:
                faults += check_gate(netlist, component, tie_net)
            row = [f"spare_g{index}", component.name, component.master, um(design, component.x),
                   um(design, component.y), component.orient, component.status, places[component.name],
                   clock_found, chain, connections(netlist, component.name)]
            if used is not None:
                row.append(used.get(component.name, "-"))
            rows.append(row)
        if len(clocks.get(index, ())) > 1:
            faults.append(f"spare_g{index} flops take clocks {' and '.join(sorted(clocks[index]))}")

    by_clock = {}
    for index, found in sorted(clocks.items()):
        for port in found:
            by_clock.setdefault(port, []).append(f"spare_g{index}")
    notes.append("flop clocks: " + ", ".join(f"{port} ({' '.join(names)})" for port, names in sorted(by_clock.items())))
    notes.append(f"{sum(1 for row in rows if row[9] != '-')} spare flops found on chains")

    if args.reach:
        summary, problems = check_reach(design, macros, netlist, groups, args.reach)
        faults += problems
        if summary:
            notes.append(summary)
    if args.table:
        write_table(args.table, rows, used is not None)
        notes.append(f"table {args.table}")
    return notes, faults, (groups, cells, by_clock, len(used or ()))


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cell groups of a DEF to their plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and a block's LEF at the top")
    parser.add_argument("--reference", help="the DEF where the spares were placed; no spare may move from it")
    parser.add_argument("--groups", type=int, required=True, help="groups spare_g0 upwards")
    parser.add_argument("--clock", help="clock port of the spare flops; without it the one found is reported")
    parser.add_argument("--group-clock", action="append", default=[], metavar="GROUP=PORT")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reach", type=float, help="um from a register to the nearest group's centre")
    parser.add_argument("--table", help="file for the table of spares")
    parser.add_argument("--used", help="list of the spares that a fix uses, with the header instance and use")
    args = parser.parse_args()

    try:
        bad = [item for item in args.group_clock if not re.fullmatch(r"spare_g\d+=\w+", item)]
        if bad:
            print(f"SPARE FAIL: --group-clock wants GROUP=PORT, got {' '.join(bad)}")
            return 2
        notes, faults, result = run(args)
    except Exception:
        traceback.print_exc()
        print(f"SPARE FAIL: the check stopped on {args.def_file}")
        return 2

    print(f"spare check: {args.def_file}")
    for note in notes:
        print(f"  {note}")
    for fault in faults[:SHOWN_FAULTS]:
        print(f"  FAULT {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"  and {len(faults) - SHOWN_FAULTS} more faults")
    if faults or result is None:
        print(f"SPARE FAIL: {len(faults)} faults in {args.def_file}, the first: {faults[0] if faults else 'none'}")
        return 1
    groups, cells, by_clock, used = result
    clocks = " and ".join(sorted(by_clock))
    print(f"SPARE PASS: {len(groups)} groups of {cells // len(groups)} cells, FIXED"
          + (" and unmoved" if args.reference else "") + f", flops on {clocks} and on scan chains"
          + (f", {used} used as listed" if args.used else "") + f" in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
