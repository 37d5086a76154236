import re
from collections import deque
from dataclasses import dataclass, field

from layout_files import plain

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
SCAN_IN_PORT = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
BUS_INDEX = re.compile(r"\[(\d+)\]$")
TRACE_DEPTH = 64


@dataclass
class Trace:
    port: str = ""  # the port reached, empty when the trace stopped short
    cells: list = field(default_factory=list)  # (instance, master) from the pin back to the port
    inversions: int = 0
    gates: list = field(default_factory=list)  # clock gates passed
    stop: str = ""  # why the trace stopped short
    source: tuple = ()  # the driving pin where the trace stopped or ended


@dataclass
class Chain:
    start: str
    links: list = field(default_factory=list)  # scan flops, and (block, index) for a chain through a block
    repeaters: list = field(default_factory=list)
    end: str = ""  # the scan_out port reached, or why the walk stopped

    def flops(self):
        return [link for link in self.links if isinstance(link, str)]

    def blocks(self):
        return [link for link in self.links if not isinstance(link, str)]


class Netlist:
    """Connections of a DEF with the pin directions of its LEF macros."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net in design.nets.values():
            net.connections = [(instance, plain(pin)) for instance, pin in net.connections]
            for connection in net.connections:
                self.net_of[connection] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.macros.get(component.master) if component else None

    def pins(self, instance, direction):
        cell = self.master(instance)
        return [pin for pin, found in cell.pins.items() if found == direction] if cell else []

    def is_block(self, instance):
        cell = self.master(instance)
        return cell is not None and not STANDARD_CELL.search(cell.name)

    def is_scan_flop(self, instance):
        cell = self.master(instance)
        return cell is not None and "SI" in cell.pins and not self.is_block(instance)

    def flop_output(self, instance):
        outputs = self.pins(instance, "OUTPUT")
        return "QN" if "QN" in outputs else (outputs[0] if len(outputs) == 1 else None)

    def drives(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return port is not None and port.direction == "INPUT"
        cell = self.master(instance)
        return cell is not None and cell.pins.get(pin) == "OUTPUT"

    def drivers(self, net):
        return [connection for connection in net.connections if self.drives(*connection)]

    def repeater(self, instance):
        """Input and output pin of a buffer or inverter, and whether it inverts."""
        cell = self.master(instance)
        if cell is None or not (BUFFER.match(cell.name) or INVERTER.match(cell.name)):
            return None
        inputs, outputs = self.pins(instance, "INPUT"), self.pins(instance, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], bool(INVERTER.match(cell.name))

    # BACKWARD TRACE
    def trace_back(self, instance, pin, gates=False, inverters=True):
        """Walks from an input pin back, driver by driver, through buffers (inverters, clock gates) to a port."""
        trace = Trace()
        net = self.net_of.get((instance, pin))
        for _ in range(TRACE_DEPTH):
            if net is None:
                trace.stop = f"{instance} {pin} is on no net"
                return trace
            sources = self.drivers(net)
            if len(sources) != 1:
                trace.stop = f"net {net.name} has {len(sources)} drivers"
                return trace
            instance, pin = sources[0]
            trace.source = (instance, pin)
            if instance == "PIN":
                trace.port = pin
                return trace
            master = self.design.components[instance].master
            trace.cells.append((instance, master))
            through = self.repeater(instance)
            if through and (inverters or not through[2]):
                pin = through[0]
                trace.inversions += through[2]
            elif gates and CLOCK_GATE.match(master) and "CLK" in self.master(instance).pins:
                pin = "CLK"
                trace.gates.append(instance)
            else:
                trace.stop = f"{instance} ({master}) drives net {net.name}"
                return trace
            net = self.net_of.get((instance, pin))
        trace.stop = f"no port within {TRACE_DEPTH} cells"
        return trace

    def clock_port(self, instance, pin="CLK"):
        """The clock port of a flop or block pin, through buffers, inverters and clock gates."""
        return self.trace_back(instance, pin, gates=True).port

    # FORWARD TRACE
    def scan_loads(self, net):
        """Scan inputs of flops and blocks and scan_out ports that a net reaches through buffers and inverters, and
        the cells passed. Repair leaves inverter pairs on chains."""
        found = []
        repeaters = []
        pending = deque([net])
        seen = set()
        while pending:
            current = pending.popleft()
            if current.name in seen:
                continue
            seen.add(current.name)
            for instance, pin in current.connections:
                if instance == "PIN":
                    if SCAN_OUT_PORT.match(pin):
                        found.append((instance, pin))
                elif (pin == "SI" and self.is_scan_flop(instance)) \
                        or (self.is_block(instance) and SCAN_IN_PORT.match(pin)):
                    found.append((instance, pin))
                else:
                    through = self.repeater(instance)
                    if through and pin == through[0] and (instance, through[1]) in self.net_of:
                        repeaters.append(instance)
                        pending.append(self.net_of[instance, through[1]])
        return found, repeaters

    def walk_chain(self, port):
        """Follows a chain from its scan_in port through flops and blocks to a scan_out port."""
        chain = Chain(port)
        net = self.net_of.get(("PIN", port))
        seen = set()
        while True:
            if net is None:
                chain.end = f"open after {len(chain.links)} links" if chain.links else f"{port} drives nothing"
                return chain
            found, repeaters = self.scan_loads(net)
            chain.repeaters += repeaters
            if len(found) != 1:
                chain.end = f"forks at net {net.name} into {len(found)}" if found else f"open at net {net.name}"
                return chain
            instance, pin = found[0]
            if instance == "PIN":
                chain.end = pin
                return chain
            if self.is_block(instance):
                index = BUS_INDEX.search(pin)
                link = (instance, int(index.group(1)) if index else 0)
                output = f"scan_out[{link[1]}]" if index else "scan_out"
            else:
                link = instance
                output = self.flop_output(instance)
            if link in seen:
                chain.end = f"loops at {instance}"
                return chain
            seen.add(link)
            chain.links.append(link)
            net = self.net_of.get((instance, output))
