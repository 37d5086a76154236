import json
from dataclasses import dataclass


@dataclass
class Port:
    direction: str
    width: int
    msb: int
    lsb: int

    @property
    def bus(self):
        return self.width > 1

    def bits(self, name):
        if not self.bus:
            return [name]
        step = 1 if self.lsb <= self.msb else -1
        return [f"{name}[{index}]" for index in range(self.lsb, self.msb + step, step)]


def rtl_ports(path, module):
    with open(path) as handle:
        design = json.load(handle)
    if module not in design.get("modules", {}):
        raise SystemExit(f"{path}: no module {module}")
    body = design["modules"][module]
    ports = {}
    for name, port in body["ports"].items():
        width = len(port["bits"])
        net = body["netnames"].get(name, {})
        offset = int(port.get("offset", net.get("offset", 0)))
        upto = int(port.get("upto", net.get("upto", 0)))
        high = offset + width - 1
        msb, lsb = (offset, high) if upto else (high, offset)
        ports[name] = Port(port["direction"], width, msb, lsb)
    return ports
