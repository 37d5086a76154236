#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

PATTERN_BITS = 64
MAX_CHAIN_FLOPS = 1000
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    name = line.split("(")[1].split(")")[0].strip('" ')
                    cell = cells.setdefault(name, {"pins": {}, "state": None, "icg": False})
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pin ("):
                    pin = cell["pins"].setdefault(line.split("(")[1].split(")")[0].strip('" '), {})
                elif line.startswith("direction") and pin is not None:
                    pin["direction"] = line.split(":")[1].strip(" ;")
                elif line.startswith("function") and pin is not None:
                    pin["function"] = line.split(":", 1)[1].strip(' ;"')
                elif line.startswith("clock ") and pin is not None:
                    pin["clock"] = line.split(":")[1].strip(" ;") == "true"
                elif line.startswith("ff ("):
                    names = line.split("(")[1].split(")")[0].split(",")
                    cell["state"] = {"names": [n.strip() for n in names]}
                    pin = None
                elif line.startswith("next_state") and cell["state"] is not None:
                    cell["state"]["next"] = line.split(":", 1)[1].strip(' ;"')
                elif line.startswith("clocked_on") and cell["state"] is not None:
                    cell["state"]["clock"] = line.split(":", 1)[1].strip(' ;"')
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["icg"] = True
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(values)))


def classify(cells):
    """Return, per cell, its kind ('scan', 'flop', 'buffer', 'inverter' or 'icg'), the inverting output pins, and
    the clock pin with its own inversion."""
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [p for p, v in pins.items() if v.get("direction") == "input"]
        outputs = [p for p, v in pins.items() if v.get("direction") == "output"]
        if cell["icg"]:
            clock = next((p for p in inputs if pins[p].get("clock")), None)
            kinds[name] = ("icg", {}, (clock, False))
        elif cell["state"] is not None and "SI" in pins and "SE" in pins:
            # Shift a zero in with SE = 1, and see which outputs then read one.
            state_name, inverse_name = cell["state"]["names"]
            state = evaluate(cell["state"]["next"], {"SE": True, "SI": False, "D": False})
            inverting = {out: evaluate(pins[out]["function"], {state_name: state, inverse_name: not state})
                         for out in outputs}
            clocked_on = cell["state"].get("clock", "")
            kinds[name] = ("scan", inverting, (clocked_on.lstrip("!"), clocked_on.startswith("!")))
        elif cell["state"] is not None:
            kinds[name] = ("flop", {}, None)
        elif len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
            function = pins[outputs[0]]["function"]
            low, high = (evaluate(function, {inputs[0]: v}) for v in (False, True))
            if (low, high) == (False, True):
                kinds[name] = ("buffer", {outputs[0]: False}, None)
            elif (low, high) == (True, False):
                kinds[name] = ("inverter", {outputs[0]: True}, None)
    return kinds


# DEF TO VERILOG
# Ports become buses again, and each port bit is joined to its net by an assign. Nets take a prefix, because an
# escaped name such as \\scan_en is the same identifier as the port scan_en.
def def_name(name):
    return "\\" + name.replace("\\", "") + " "


def net_name(name):
    return def_name("n." + name)


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    section = lambda key: re.search(rf"^{key}\s+\d+\s*;(.*?)^END {key}", text, re.M | re.S).group(1)

    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M))
    ports = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if found and "+ SPECIAL" not in entry and "USE POWER" not in entry and "USE GROUND" not in entry:
            ports[found.group(1)] = (found.group(2), found.group(3).lower())

    connections = {}
    for entry in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        net, rest = found.group(1), found.group(2).split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
            if instance not in ("PIN", "*"):
                connections.setdefault(instance, []).append((pin, net))
    return design, masters, ports, connections


def write_def_verilog(path, out):
    design, masters, ports, connections = read_def(path)
    buses = {}
    for port, (net, direction) in ports.items():
        base, index = re.match(r"(.*?)(?:\[(\d+)\])?$", port).groups()
        bus = buses.setdefault(base, {"direction": direction, "bits": {}})
        bus["bits"][None if index is None else int(index)] = net

    lines = [f"module {design} ({', '.join(buses)});"]
    for base, bus in buses.items():
        indices = [i for i in bus["bits"] if i is not None]
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {bus['direction']} {width}{base};")
    nets = {net for pins in connections.values() for _, net in pins} | {n for n, _ in ports.values()}
    lines += [f"  wire {net_name(net)};" for net in sorted(nets)]
    for base, bus in buses.items():
        for index, net in bus["bits"].items():
            bit = base if index is None else f"{base}[{index}]"
            pair = (bit, net_name(net)) if bus["direction"] == "output" else (net_name(net), bit)
            lines.append(f"  assign {pair[0]} = {pair[1]};")

    # Physical cells (taps, fill, decap) have no signal pins and are left out.
    for instance, pins in connections.items():
        master = masters[instance]
        grouped = {}
        for pin, net in pins:
            base, index = re.match(r"(.*?)(?:\[(\d+)\])?$", pin).groups()
            grouped.setdefault(base, {})[None if index is None else int(index)] = net_name(net)
        bindings = []
        for base, bits in grouped.items():
            if None in bits:
                bindings.append(f".{base}({bits[None]})")
            else:
                joined = ", ".join(bits.get(i, "1'bz") for i in range(max(bits), -1, -1))
                bindings.append(f".{base}({{{joined}}})")
        lines.append(f"  {master} {def_name(instance)} ({', '.join(bindings)});")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")
    return design


# NETLIST
def read_netlists(paths, liberty, top, out):
    sources = []
    for number, path in enumerate(paths):
        if path.suffix == ".def":
            verilog = out / f"def{number}_{path.stem}.v"
            write_def_verilog(path, verilog)
            sources.append(verilog)
        else:
            sources.append(path)
    script = " ".join(f"read_liberty -lib {lib};" for lib in liberty)
    script += " ".join(f" read_verilog -sv {source};" for source in sources)
    script += f" hierarchy -top {top}; write_json {out / 'netlist.json'}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"netlist not read: {' '.join(result.stderr.strip().splitlines()[-1:])}")
    modules = json.loads((out / "netlist.json").read_text())["modules"]
    return sources, {name: m for name, m in modules.items() if not m.get("attributes", {}).get("blackbox")}


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, kinds):
        self.modules = modules
        self.kinds = kinds
        self.memo = {}
        self.clock_memo = {}
        self.drivers = {}
        self.inputs = {}
        for name, module in modules.items():
            drivers = {}
            for cell_name, cell in module["cells"].items():
                for port, direction in cell.get("port_directions", {}).items():
                    if direction == "output":
                        for index, bit in enumerate(cell["connections"][port]):
                            drivers[bit] = (cell_name, port, index)
            self.drivers[name] = drivers
            self.inputs[name] = {
                bit: (port, index)
                for port, info in module["ports"].items() if info["direction"] == "input"
                for index, bit in enumerate(info["bits"])
            }

    def flop_count(self, name):
        """Scan and plain flops of a module and all below it."""
        scan = plain = 0
        for cell in self.modules[name]["cells"].values():
            if cell["type"] in self.modules:
                below = self.flop_count(cell["type"])
                scan, plain = scan + below[0], plain + below[1]
            else:
                kind = self.kinds.get(cell["type"], (None,))[0]
                scan += kind == "scan"
                plain += kind == "flop"
        return scan, plain

    def clock_root(self, name, bit):
        """Follow a clock net back through buffers, inverters and clock gates to an input port: (port, index,
        inverted)."""
        key = (name, bit)
        if key in self.clock_memo:
            return self.clock_memo[key]
        module = self.modules[name]
        inverted = False
        seen = set()
        while bit not in self.inputs[name]:
            if bit in seen or bit not in self.drivers[name]:
                raise ValueError(f"a clock net of {name} is undriven, constant or a loop")
            seen.add(bit)
            cell_name, out_pin, _ = self.drivers[name][bit]
            cell = module["cells"][cell_name]
            kind, inverting, clock = self.kinds.get(cell["type"], (None, {}, None))
            if kind == "icg" and clock[0] in cell["connections"]:
                bit = cell["connections"][clock[0]][0]
            elif kind in ("buffer", "inverter"):
                inverted ^= inverting[out_pin]
                bit = next(b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input")
            else:
                raise ValueError(f"a clock net of {name} comes from {cell['type']} {cell_name}.{out_pin}")
        self.clock_memo[key] = (*self.inputs[name][bit], inverted)
        return self.clock_memo[key]

    def trace(self, name, port, index):
        """Follow an output port bit back to an input port. Clocks are given as input ports of the module, and
        blocks as the instances passed at this level with their scan output bit."""
        key = (name, port, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        bit = module["ports"][port]["bits"][index]
        start = f"{port}[{index}]" if len(module["ports"][port]["bits"]) > 1 else port
        flops = inversions = 0
        clocks = set()
        blocks = []
        seen = set()
        while bit not in self.inputs[name]:
            if bit in seen or bit not in self.drivers[name]:
                where = "a loop" if bit in seen else "an undriven net" if bit not in ("0", "1") else f"constant {bit}"
                raise ValueError(f"{start} of {name} runs into {where} after {flops} flops")
            seen.add(bit)
            cell_name, out_pin, out_index = self.drivers[name][bit]
            cell = module["cells"][cell_name]
            kind, inverting, clock = self.kinds.get(cell["type"], (None, {}, None))
            if cell["type"] in self.modules:
                below = self.trace(cell["type"], out_pin, out_index)
                flops += below["flops"]
                inversions += below["inversions"]
                for clock_port, clock_index, clock_inverted in below["clocks"]:
                    root = self.clock_root(name, cell["connections"][clock_port][clock_index])
                    clocks.add((root[0], root[1], root[2] ^ clock_inverted))
                blocks.append((cell_name, out_index))
                bit = cell["connections"][below["in"][0]][below["in"][1]]
            elif kind == "scan":
                flops += 1
                inversions += inverting[out_pin]
                if not cell["connections"].get("SI"):
                    raise ValueError(f"{start} of {name} reaches {cell_name}, whose SI is unconnected, after {flops} flops")
                if not cell["connections"].get(clock[0]):
                    raise ValueError(f"{start} of {name} reaches {cell_name}, whose clock is unconnected")
                try:
                    root = self.clock_root(name, cell["connections"][clock[0]][0])
                except ValueError as error:
                    raise ValueError(f"{start} of {name} reaches {cell_name}, and {error}")
                clocks.add((root[0], root[1], root[2] ^ clock[1]))
                bit = cell["connections"]["SI"][0]
            elif kind in ("buffer", "inverter"):
                inversions += inverting[out_pin]
                bit = next(b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input")
            else:
                raise ValueError(f"{start} of {name} reaches {cell['type']} {cell_name}.{out_pin} after {flops} flops")
        self.memo[key] = {"flops": flops, "inversions": inversions, "in": self.inputs[name][bit],
                          "clocks": frozenset(clocks), "blocks": blocks[::-1]}
        return self.memo[key]


# TABLE
def chain_table(chains):
    """Display rows padded to their columns, and the same rows tab-separated. The block columns are left out
    when no chain passes a block."""
    columns = ["chain", "scan_in", "scan_out"]
    if any(chain["blocks"] for chain in chains):
        columns += ["tile", "tile chain"]
    columns += ["clock", "flops", "inversions", "polarity"]
    rows = []
    for number, chain in enumerate(chains):
        values = {"chain": number, "scan_in": chain["in_name"], "scan_out": chain["out_name"],
                  "tile": " ".join(name for name, _ in chain["blocks"]) or "-",
                  "tile chain": " ".join(str(index) for _, index in chain["blocks"]) or "-",
                  "clock": chain["clock"], "flops": chain["flops"], "inversions": chain["inversions"],
                  "polarity": "inverted" if chain["inversions"] % 2 else "true"}
        rows.append([str(values[column]) for column in columns])
    widths = [max(len(text) for text in [column, *(row[i] for row in rows)]) for i, column in enumerate(columns)]
    pad = lambda cells: "  ".join(text.ljust(width) for text, width in zip(cells, widths))
    return pad(columns), [pad(row) for row in rows], "\t".join(columns), ["\t".join(row) for row in rows]


# BENCH
def write_bench(path, top, module, chains, clocks, scan_enable, table_file):
    ports = module["ports"]
    rng = random.Random(1)
    patterns = [rng.getrandbits(PATTERN_BITS) for _ in chains]
    longest = max(chain["flops"] for chain in chains)
    count = len(chains)
    chain_word = "chain" if count == 1 else "chains"
    load_us = longest * SHIFT_PERIOD_NS / 1000
    header, rows, tsv_header, tsv_rows = chain_table(chains)

    def width(port):
        return f"[{len(ports[port]['bits']) - 1}:0] " if len(ports[port]["bits"]) > 1 else ""

    def bit(port, index):
        return f"{port}[{index}]" if len(ports[port]["bits"]) > 1 else port

    def strings(texts):
        return ", ".join('"' + text.replace("\t", "\\t") + '"' for text in texts)

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    lines.append("  logic clock = 1'b0;")
    for port, info in ports.items():
        if info["direction"] == "input" and port not in clocks:
            value = "'1" if port == scan_enable else "'0"
            lines.append(f"  logic {width(port)}{port} = {value};")
        elif info["direction"] != "input":
            lines.append(f"  wire  {width(port)}{port};")
    lines += [f"  wire {clock} = clock;" for clock in clocks]
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in ports))
    lines += ["  );", "", f"  always #{SHIFT_PERIOD_NS / 2} clock = !clock;", ""]

    lines.append(f"  localparam int Chains = {count};")
    lines.append(f"  localparam int Shifts = {longest + PATTERN_BITS};")
    lines.append(f"  localparam int Length [{count}] = '{{{', '.join(str(c['flops']) for c in chains)}}};")
    lines.append(f"  localparam bit Invert [{count}] = '{{{', '.join(str(c['inversions'] % 2) for c in chains)}}};")
    pattern_list = ", ".join(f"{PATTERN_BITS}'h{p:016x}" for p in patterns)
    lines.append(f"  localparam bit [{PATTERN_BITS - 1}:0] Pattern [{count}] = '{{{pattern_list}}};")
    lines.append(f"  localparam string Row [{count}] = '{{{strings(rows)}}};")
    lines.append(f"  localparam string TsvRow [{count}] = '{{{strings(tsv_rows)}}};")
    lines += ["", "  int first_known [Chains];", "  int matched [Chains];", "  logic out_bit;", ""]

    lines.append("  task automatic drive(int shift);")
    for k, chain in enumerate(chains):
        lines.append(f"    {bit(*chain['in'])} = shift < {PATTERN_BITS} ? Pattern[{k}][shift] : 1'b0;")
    lines += ["  endtask", ""]
    lines.append("  function automatic logic sample(int k);")
    lines.append("    case (k)")
    for k, chain in enumerate(chains):
        lines.append(f"      {k}: return {bit(*chain['out'])};")
    lines += ["      default: return 1'bx;", "    endcase", "  endfunction", ""]

    # Every scan input shifts at once, and each output is compared on the falling edge.
    lines += [
        "  int failed = 0;",
        "  int table_file;",
        "  string result;",
        "",
        "  initial begin",
        "    for (int k = 0; k < Chains; k++) begin",
        "      first_known[k] = -1;",
        "      matched[k] = 0;",
        "    end",
        "    for (int shift = 0; shift < Shifts; shift++) begin",
        "      drive(shift);",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      for (int k = 0; k < Chains; k++) begin",
        "        out_bit = sample(k);",
        "        if (!$isunknown(out_bit) && first_known[k] < 0) first_known[k] = shift + 1;",
        "        if (shift + 1 - Length[k] >= 0 && shift + 1 - Length[k] < "
        f"{PATTERN_BITS} && out_bit === (Pattern[k][shift + 1 - Length[k]] ^ Invert[k])) matched[k]++;",
        "      end",
        "    end",
        "",
        f'    table_file = $fopen("{table_file}", "w");',
        f'    $fdisplay(table_file, "{tsv_header}\\tshift");',
        f'    $display("scan: {header}  shift");',
        "    for (int k = 0; k < Chains; k++) begin",
        f"      if (first_known[k] == Length[k] && matched[k] == {PATTERN_BITS})",
        '        result = "pass";',
        "      else begin",
        f'        result = $sformatf("fail, first known bit after %0d shifts, %0d of {PATTERN_BITS} bits", '
        "first_known[k], matched[k]);",
        "        failed++;",
        "      end",
        '      $display("scan: %s  %s", Row[k], result);',
        '      $fdisplay(table_file, "%s\\t%s", TsvRow[k], result);',
        "    end",
        "    $fclose(table_file);",
        "",
        "    if (failed == 0) begin",
        f"      $display(\"SCAN PASS: {count} {chain_word}, {sum(c['flops'] for c in chains)} flops, longest {longest} "
        f"({load_us:g} us load at {1000 // SHIFT_PERIOD_NS} MHz), every pattern arrived after exactly its chain length\");",
        "      $finish;",
        "    end",
        f"    $display(\"SCAN FAIL: %0d of {count} chains did not shift their pattern through\", failed);",
        "    $fatal(1, \"scan flush failed\");",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and write a flush bench.")
    parser.add_argument("netlist", type=Path, help="stitched netlist of the top (.v or .def)")
    parser.add_argument("--block", type=Path, action="append", default=[], help="stitched netlist of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-flops", type=int, default=MAX_CHAIN_FLOPS, help="longest chain allowed")
    parser.add_argument("--liberty-dir", type=Path, required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--icg-model", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.netlist, *args.block, args.icg_model]:
        if not path.is_file():
            fail(f"no file at {path}")
    # Any one corner serves, since only the functions are read.
    args.liberty = sorted(args.liberty_dir.glob("asap7sc7p5t_*VT_SS_nldm_2*.lib*"))
    if not args.liberty:
        fail(f"no Liberty files in {args.liberty_dir}")
    args.out.mkdir(parents=True, exist_ok=True)
    table_file = (args.out / "chains.tsv").resolve()
    table_file.unlink(missing_ok=True)

    # Cell models
    kinds = classify(read_liberty(args.liberty))
    models = args.out / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.liberty) + f" write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"cell models not written: {result.stderr.strip()}")

    sources, modules = read_netlists([*args.block, args.netlist], args.liberty, args.top, args.out)
    if args.top not in modules:
        fail(f"{args.top} not found in {args.netlist}")

    # Gate models: the ICG cells have a state table that the model generator skips.
    used = {cell["type"] for module in modules.values() for cell in module["cells"].values()}
    gates = sorted(t for t in used if kinds.get(t, ("",))[0] == "icg")
    icg_text = args.icg_model.read_text()
    modelled = set(re.findall(r"^module\s+(\w+)", icg_text, re.M))
    if not modelled:
        fail(f"no module in {args.icg_model}")
    wrappers = args.out / "icg_wrappers.v"
    base = sorted(modelled)[0]
    wrappers.write_text("".join(
        f"module {gate}(input CLK, input ENA, input SE, output GCLK);\n"
        f"  {base} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"
        for gate in gates if gate not in modelled))

    # Chains
    tracer = Tracer(modules, kinds)
    top = modules[args.top]
    outs = [(p, i) for p, info in top["ports"].items() if p.startswith("scan_out") for i in range(len(info["bits"]))]
    if not outs:
        fail(f"{args.top} has no scan_out port")

    def bit_name(port, index):
        return f"{port}[{index}]" if len(top["ports"][port]["bits"]) > 1 else port

    chains, problems = [], []
    for port, index in outs:
        out_name = bit_name(port, index)
        try:
            found = tracer.trace(args.top, port, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        in_port, in_index = found["in"]
        in_name = bit_name(in_port, in_index)
        clocks = sorted(bit_name(clock, number) + (" falling" if inverted else "")
                        for clock, number, inverted in found["clocks"])
        if not in_port.startswith("scan_in") or in_index != index:
            problems.append(f"{out_name} leads back to {in_name}, not its own scan input")
        elif found["flops"] == 0:
            problems.append(f"{out_name} holds no flop")
        elif found["flops"] > args.max_flops:
            problems.append(f"{out_name} holds {found['flops']} flops, over the limit of {args.max_flops}")
        elif len(clocks) > 1:
            problems.append(f"{out_name} mixes the clocks {', '.join(clocks)}")
        elif clocks[0] not in args.clock:
            problems.append(f"{out_name} shifts on {clocks[0]}, which is not a shift clock")
        chains.append({"name": f"{in_name} -> {out_name}", "in_name": in_name, "out_name": out_name,
                       "flops": found["flops"], "inversions": found["inversions"], "clock": ", ".join(clocks),
                       "blocks": found["blocks"], "in": (in_port, in_index), "out": (port, index)})
    scan_flops, plain_flops = tracer.flop_count(args.top)
    chained = sum(chain["flops"] for chain in chains)
    if not problems and chained != scan_flops:
        problems.append(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{plain_flops} flops have no scan input")
    (args.out / "chains.json").write_text(json.dumps(chains, indent=2) + "\n")
    for problem in problems:
        print(f"scan: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        fail(f"{args.netlist}: {problems[0]}{more}")

    write_bench(args.out / "scan_tb.sv", args.top, top, chains, args.clock, args.scan_enable, table_file)
    files = [models, args.icg_model.resolve(), wrappers, *[s.resolve() for s in sources], args.out / "scan_tb.sv"]
    (args.out / "files.f").write_text("\n".join(str(f) for f in files) + "\n")
    longest = max(chains, key=lambda chain: chain["flops"])
    print(f"scan: {len(chains)} {'chain' if len(chains) == 1 else 'chains'} of {chained} flops traced in "
          f"{args.netlist}, longest {longest['out_name']} with {longest['flops']}")


if __name__ == "__main__":
    main()
