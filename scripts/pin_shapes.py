# ==============================================================================
# pin_shapes.py : block outline and pin shapes of LEF, DEF and plan
# ==============================================================================

import re
from collections import namedtuple
from decimal import Decimal, InvalidOperation

Shape = namedtuple("Shape", "layer x0 y0 x1 y1")
Pin = namedtuple("Pin", "kind mode shapes")


class ReadError(ValueError):
    pass


class Block:
    def __init__(self, name, origin, size):
        self.name = name
        self.origin = origin
        self.size = size
        self.signals = {}
        self.supplies = {}

    def add(self, name, kind, mode, shapes, where):
        pins = self.supplies if kind == "supply" else self.signals
        if name in self.signals or name in self.supplies:
            if name not in pins or pins[name].mode != mode:
                raise ReadError(f"{where}: {name} is already a pin of another kind")
            shapes = pins[name].shapes + shapes
        pins[name] = Pin(kind, mode, shapes)

    def edge(self, shape):
        left, bottom = self.origin
        right, top = left + self.size[0], bottom + self.size[1]
        if shape.x0 == left:
            return "west"
        if shape.x1 == right:
            return "east"
        if shape.y1 == top:
            return "north"
        if shape.y0 == bottom:
            return "south"
        return None


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ReadError(f"{where}: '{text}' is no number")


def rectangle(layer, values, where):
    x0, y0, x1, y1 = (number(value, where) for value in values)
    return Shape(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def kind_of(use):
    return "supply" if use in ("power", "ground") else "signal"


def source_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    for index, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            yield f"{path}:{index}", line.strip(), words


# ==============================================================================
# LEF abstract
# ==============================================================================

# Each statement of the abstract stands on a line of its own, as the flow
# writes it. A statement outside this list stops the reader, so that a new
# kind of shape can never pass unseen.
LEF_HEADER = re.compile(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|NAMESCASESENSITIVE ON) ;$')
LEF_MACRO = re.compile(r"(FOREIGN \S+( \S+ \S+( \S+)?)?|CLASS BLOCK|SYMMETRY( [XY]| R90)+) ;$")
LEF_RECT = re.compile(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) *;$")
LEF_LAYER = re.compile(r"LAYER +(\S+) *;$")


def read_abstract(path):
    block = None
    state = "top"
    macros = 0
    pin = None
    for where, line, words in source_lines(path):
        if state == "top":
            if LEF_HEADER.match(line):
                continue
            if line == "UNITS":
                state = "units"
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macros += 1
                block = Block(words[1], (Decimal(0), Decimal(0)), None)
                state = "macro"
                continue
            if line == "END LIBRARY":
                state = "done"
                continue
        elif state == "units":
            if re.match(r"DATABASE MICRONS \d+ ;$", line):
                continue
            if line == "END UNITS":
                state = "top"
                continue
        elif state == "macro":
            if LEF_MACRO.match(line):
                continue
            match = re.match(r"ORIGIN +(\S+) +(\S+) *;$", line)
            if match:
                block.origin = (0 - number(match[1], where), 0 - number(match[2], where))
                continue
            match = re.match(r"SIZE +(\S+) +BY +(\S+) *;$", line)
            if match:
                block.size = (number(match[1], where), number(match[2], where))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if line == f"END {block.name}":
                state = "top"
                continue
        elif state == "pin":
            match = re.match(r"DIRECTION +(INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) *;$", line)
            if match:
                pin["direction"] = match[1].lower().replace(" ", "_")
                continue
            match = re.match(r"USE +(SIGNAL|CLOCK|ANALOG|POWER|GROUND|SCAN|TIEOFF|RESET) *;$", line)
            if match:
                pin["use"] = match[1].lower()
                continue
            if line == "PORT":
                layer = None
                state = "port"
                continue
            if line == f"END {pin['name']}":
                if not pin["shapes"]:
                    raise ReadError(f"{where}: pin {pin['name']} has no shape")
                kind = kind_of(pin["use"])
                mode = pin["use"] if kind == "supply" else pin["direction"]
                if mode is None:
                    raise ReadError(f"{where}: pin {pin['name']} has no direction")
                block.add(pin["name"], kind, mode, pin["shapes"], where)
                state = "macro"
                continue
        elif state in ("port", "obs"):
            match = LEF_LAYER.match(line)
            if match:
                layer = match[1]
                continue
            match = LEF_RECT.match(line)
            if match and layer is not None:
                if state == "port":
                    pin["shapes"].append(rectangle(layer, match.groups(), where))
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                continue
        raise ReadError(f"{where}: cannot read '{line}'")
    if state != "done":
        raise ReadError(f"{path}: ends before END LIBRARY")
    if macros != 1:
        raise ReadError(f"{path}: holds {macros} macros, not 1")
    if block.size is None:
        raise ReadError(f"{path}: macro {block.name} has no SIZE")
    return block


# ==============================================================================
# DEF layout
# ==============================================================================

DEF_PIN = re.compile(r"- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$")
DEF_SHAPE = re.compile(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)$")
DEF_PLACED = re.compile(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+) ;$")


def read_layout(path):
    units = None
    die = None
    name = None
    pins = None
    pin = None
    shapes = []
    for where, line, words in source_lines(path):
        if words[0] == "DESIGN" and len(words) == 3:
            name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = Decimal(words[3])
        elif words[0] == "DIEAREA":
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;$", line)
            if not match:
                raise ReadError(f"{where}: the die is no rectangle: '{line}'")
            die = rectangle("", match.groups(), where)
        elif words[0] == "PINS":
            if units is None or die is None:
                raise ReadError(f"{where}: PINS before the units and the die area")
            pins = Block(name, (die.x0 / units, die.y0 / units), ((die.x1 - die.x0) / units, (die.y1 - die.y0) / units))
        elif line == "END PINS":
            return pins
        elif pins is not None:
            match = DEF_PIN.match(line)
            if match:
                pin = (match[1], match[3].lower(), match[4].lower())
                shapes = []
                continue
            if line == "+ PORT":
                continue
            match = DEF_SHAPE.match(line)
            if match and pin:
                shapes.append(match.groups())
                continue
            match = DEF_PLACED.match(line)
            if match and pin:
                if match[4] != "N":
                    raise ReadError(f"{where}: pin {pin[0]} has orientation {match[4]}, which is not read")
                x, y = number(match[2], where), number(match[3], where)
                placed = []
                for layer, *values in shapes:
                    shape = rectangle(layer, values, where)
                    placed.append(Shape(layer, (x + shape.x0) / units, (y + shape.y0) / units,
                                        (x + shape.x1) / units, (y + shape.y1) / units))
                kind = kind_of(pin[2])
                pins.add(pin[0], kind, pin[2] if kind == "supply" else pin[1], placed, where)
                pin = None
                continue
            raise ReadError(f"{where}: cannot read '{line}'")
    raise ReadError(f"{path}: no PINS section")


# ==============================================================================
# Pin plan
# ==============================================================================

def read_plan(path):
    block = None
    for where, line, words in source_lines(path):
        if words[0] == "outline" and len(words) == 6:
            if block is not None:
                raise ReadError(f"{where}: a second outline")
            x, y, width, height = (number(word, where) for word in words[2:])
            block = Block(words[1], (x, y), (width, height))
            continue
        if words[0] in ("signal", "supply") and len(words) == 8 and block is not None:
            kind, name, mode, layer = words[:4]
            if (kind == "supply") != (mode in ("power", "ground")):
                raise ReadError(f"{where}: {kind} pin {name} cannot be {mode}")
            block.add(name, kind, mode, [rectangle(layer, words[4:], where)], where)
            continue
        raise ReadError(f"{where}: cannot read '{line}'")
    if block is None:
        raise ReadError(f"{path}: no outline")
    if not block.signals:
        raise ReadError(f"{path}: no signal pin")
    if not block.supplies:
        raise ReadError(f"{path}: no supply pin")
    return block


def um(value):
    return f"{value:.3f}"


def shape_text(shape):
    return f"{shape.layer} {um(shape.x0)} {um(shape.y0)} {um(shape.x1)} {um(shape.y1)}"
