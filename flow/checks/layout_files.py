import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    region: str = ""


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: int = 0
    y: int = 0


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)  # (instance or "PIN", pin)
    words: set = field(default_factory=set)  # layer and via names of its wiring


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)  # (x, y, sites, step)
    regions: dict = field(default_factory=dict)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_words: set = field(default_factory=set)
    vias: dict = field(default_factory=dict)  # via defined in the DEF: layers it joins
    declared: dict = field(default_factory=dict)  # section: the count its header gives

    def microns(self, value):
        return value / self.units

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        return heights[1] - heights[0]

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[3] for row in self.rows)
        top = max(row[1] for row in self.rows) + self.row_height()
        return left, bottom, right, top


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """Yields the statements of a DEF section, each joined up to its closing semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    with open(path) as stream:
        text = stream.read().splitlines()

    sections = {}
    current = None
    for line in text:
        head = line.split()
        if not head:
            continue
        if current is None:
            if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "VIAS") and len(head) > 1:
                current = head[0]
                sections[current] = []
                if head[1].isdigit():
                    design.declared[current] = int(head[1])
            elif head[0] == "UNITS":
                design.units = int(head[3])
            elif head[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = tuple(numbers[:4])
            elif head[0] == "ROW":
                design.rows.append((int(head[3]), int(head[4]), int(head[7]), int(head[11])))
        elif head[0] == "END" and len(head) > 1 and head[1] == current:
            current = None
        else:
            sections[current].append(line)

    for statement in statements(sections.get("REGIONS", [])):
        name = statement.split()[1]
        numbers = [int(value) for value in re.findall(r"-?\d+", statement.split(None, 2)[2])]
        design.regions[plain(name)] = tuple(numbers[:4])

    for statement in statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        component = Component(plain(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component.status = word
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
            elif word == "REGION":
                component.region = words[index + 1]
        design.components[component.name] = component

    for statement in statements(sections.get("PINS", [])):
        words = statement.split()
        pin = Pin(plain(words[1]), plain(words[words.index("NET") + 1]))
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.x = int(words[index + 2])
                pin.y = int(words[index + 3])
        design.pins[pin.name] = pin

    for statement in statements(sections.get("NETS", [])):
        net = Net(plain(statement.split()[1]))
        head, _, routing = statement.split(None, 2)[2].partition("+") if len(statement.split()) > 2 else ("", "", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            net.connections.append((plain(instance), pin))
        net.words = set(re.findall(r"[A-Za-z_]\w*", routing))
        design.nets[net.name] = net

    for statement in statements(sections.get("SPECIALNETS", [])):
        routing = statement.partition("+")[2]
        design.special_words |= set(re.findall(r"[A-Za-z_]\w*", routing))

    for statement in statements(sections.get("VIAS", [])):
        words = statement.split()
        design.vias[words[1]] = set(re.findall(r"\+\s*(?:RECT|LAYERS)\s+(\w+)(?:\s+(\w+)\s+(\w+))?", statement)[0]) \
            if "LAYERS" in statement else set(re.findall(r"RECT\s+(\w+)", statement))
    return design


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # pin: direction


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def read_lef_vias(paths):
    """Layers that each via of the technology LEF joins."""
    vias = {}
    for path in paths:
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif via is not None and words[0] == "LAYER":
                    vias[via].add(words[1].rstrip(";"))
                elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return vias
