"""Small DEF reader for the floorplan, pin and check scripts."""

import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    raw: str = ""
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    raw: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    status: str = ""
    x: int = 0
    y: int = 0
    special: bool = False


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_layers: dict = field(default_factory=dict)
    signal_layers: set = field(default_factory=set)


def unescape(name):
    return name.replace("\\", "")


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")


def read_statements(text):
    """Statements end at a semicolon, and a section's END line stands alone."""
    statement = []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "END" and not statement:
            yield words + [";"]
            continue
        for token in words:
            statement.append(token)
            if token == ";":
                yield statement
                statement = []


def read_def(path, nets=True):
    with open(path) as stream:
        text = stream.read()
    design = Design()
    section = None
    special_net = None
    for words in read_statements(text):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                points = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = points[0::2], points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                    int(words[7]), int(words[9]), int(words[11])))
            elif head in SECTIONS:
                section = head
                if head == "NETS" and not nets:
                    break
            continue
        if head == "END" and len(words) == 3 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and head == "-":
            component = Component(unescape(words[1]), words[2], words[1])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.status = word
                    component.x = int(words[index + 2])
                    component.y = int(words[index + 3])
                    component.orient = words[index + 5]
            design.components[component.name] = component
        elif section == "PINS" and head == "-":
            pin = Pin(unescape(words[1]), unescape(words[4]), words[1])
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "USE":
                    pin.use = words[index + 1]
                elif word == "SPECIAL":
                    pin.special = True
                elif word == "LAYER" and not pin.layer:
                    pin.layer = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER") and not pin.status:
                    pin.status = word
                    pin.x = int(words[index + 2])
                    pin.y = int(words[index + 3])
            design.pins[pin.name] = pin
        elif section == "NETS" and head == "-":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            design.nets[unescape(words[1])] = connections
            for position in range(index, len(words) - 1):
                if words[position] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    design.signal_layers.add(words[position + 1])
        elif section == "SPECIALNETS":
            if head == "-":
                special_net = unescape(words[1])
            layers = design.special_layers.setdefault(special_net, set())
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    layers.add(words[index + 1])
        elif section == "BLOCKAGES" and head == "-":
            kind = words[1]
            if "RECT" in words:
                position = words.index("RECT")
                box = [int(w) for w in words[position:] if re.fullmatch(r"-?\d+", w)][:4]
                design.blockages.append((kind, tuple(box), "SOFT" in words))
    return design
