#!/usr/bin/env python3
# ==============================================================================
# clock_wiring.py : clock net wiring of two DEF files compared
# ==============================================================================

import argparse
import glob
import os
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

CLOCK_PORTS     = ("core_clk", "axi_clk")
BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINV")
GATE_PREFIXES   = ("ICG",)
SRAM_PREFIXES   = ("fakeram",)
SRAM_CLOCK_PIN  = "clk"
CLASSES         = ("port", "tree", "gated", "leaf")

SECTIONS        = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                   "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                   "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "BEGINEXT"}
WIRING_STATUS   = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES      = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                   "XTALK", "FREQUENCY"}
NET_FLAGS       = {"FIXEDBUMP"}
ORIENTS         = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ReadError(Exception):
    pass


# ==============================================================================
# Library
# ==============================================================================

class Library:
    def __init__(self, folder):
        self.pins = {}
        self.routing = set()
        self.vias = {}
        files = sorted(glob.glob(os.path.join(folder, "*.lef")))
        if not files:
            raise ReadError(f"no LEF files in {folder}")
        for path in files:
            self.read(path)
        if not self.routing:
            raise ReadError(f"no routing layers in the LEF files of {folder}")

    # Blocks are recognized by their unindented opening and closing lines.
    def read(self, path):
        block = None
        name = None
        pin = None
        layers = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not line[0].isspace():
                    if words[0] in ("MACRO", "LAYER", "VIA") and len(words) > 1:
                        block, name, pin, layers = words[0], words[1], None, []
                        if block == "MACRO":
                            self.pins.setdefault(name, {})
                    elif words[0] == "END" and block and len(words) > 1 and words[1] == name:
                        if block == "VIA":
                            self.vias[name] = layers
                        block = None
                    continue
                if block == "MACRO":
                    if words[0] == "PIN":
                        pin = words[1]
                        self.pins[name][pin] = ["", ""]
                    elif words[0] == "END" and pin and words[1:2] == [pin]:
                        pin = None
                    elif pin and words[0] in ("DIRECTION", "USE"):
                        self.pins[name][pin][words[0] == "USE"] = words[1]
                elif block == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                    self.routing.add(name)
                elif block == "VIA" and words[0] == "LAYER":
                    layers.append(words[1])

    def master(self, master):
        if master not in self.pins:
            raise ReadError(f"cell {master} is in no LEF file")
        return self.pins[master]

    def inputs(self, master):
        return [pin for pin, (direction, use) in self.master(master).items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self, master):
        return [pin for pin, (direction, use) in self.master(master).items() if direction == "OUTPUT"]

    def is_sink(self, master, pin):
        if master.startswith(SRAM_PREFIXES):
            return pin == SRAM_CLOCK_PIN
        direction, use = self.master(master).get(pin, ("", ""))
        return direction == "INPUT" and use == "CLOCK"

    def clock_input(self, master, pin):
        if master.startswith(GATE_PREFIXES):
            return self.is_sink(master, pin)
        if master.startswith(BUFFER_PREFIXES):
            return self.inputs(master) == [pin]
        return False


# ==============================================================================
# DEF reader
# ==============================================================================

class Net:
    __slots__ = ("conns", "rule", "use", "wiring", "line")

    def __init__(self, conns, rule, use, wiring, line):
        self.conns = conns
        self.rule = rule
        self.use = use
        self.wiring = wiring
        self.line = line


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.vias = {}
        self.seen = set()


def read_def(path):
    layout = Layout(path)
    section = None
    declared = None
    count = 0
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise ReadError(f"{path}:{number}: unparsed UNITS line")
                    layout.units = int(words[3])
                elif words[0] in SECTIONS:
                    section = words[0]
                    declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    count = 0
                    layout.seen.add(section)
                continue

            if line.lstrip().startswith("END ") and line.split()[:2] == ["END", section]:
                if statement:
                    raise ReadError(f"{path}:{start}: statement not closed before END {section}")
                if declared is not None and section in ("COMPONENTS", "NETS", "VIAS") and count != declared:
                    raise ReadError(f"{path}: {section} declares {declared} entries, {count} read")
                section = None
                continue
            if section not in ("COMPONENTS", "NETS", "VIAS"):
                continue

            if not statement:
                start = number
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = "".join(statement).split()
            statement = []
            if words[0] != "-":
                raise ReadError(f"{path}:{start}: unparsed {section} statement")
            count += 1
            if section == "COMPONENTS":
                layout.components[words[1]] = words[2]
            elif section == "VIAS":
                layout.vias[words[1]] = via_layers(words)
            else:
                name, net = read_net(words, path, start)
                if name in layout.nets:
                    raise ReadError(f"{path}:{start}: net {name} defined twice")
                layout.nets[name] = net

    if section is not None:
        raise ReadError(f"{path}: section {section} not closed")
    if layout.units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout.seen:
            raise ReadError(f"{path}: no {needed} section")
    return layout


def via_layers(words):
    if "LAYERS" in words:
        index = words.index("LAYERS")
        return [words[index + 1], words[index + 2], words[index + 3]]
    return [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]


def read_net(words, path, line):
    name = words[1]
    conns = []
    index = 2
    while words[index] == "(":
        end = index + 3
        if words[end:end + 2] == ["+", "SYNTHESIZED"]:
            end += 2
        if words[end] != ")":
            raise ReadError(f"{path}:{line}: net {name}: unparsed connection")
        conns.append((words[index + 1], words[index + 2]))
        index = end + 1

    rule = ""
    use = ""
    wiring = []
    while words[index] != ";":
        if words[index] != "+":
            raise ReadError(f"{path}:{line}: net {name}: unparsed token {words[index]}")
        key = words[index + 1]
        if key in WIRING_STATUS:
            end = index + 2
            while words[end] not in ("+", ";"):
                end += 1
            wiring.append(" ".join(words[index + 2:end]))
            index = end
        elif key in NET_VALUES:
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
            elif key == "USE":
                use = words[index + 2]
            index += 3
        elif key in NET_FLAGS:
            index += 2
        else:
            raise ReadError(f"{path}:{line}: net {name}: unparsed attribute + {key}")
    if index != len(words) - 1:
        raise ReadError(f"{path}:{line}: net {name}: tokens after the closing semicolon")
    return name, Net(conns, rule, use, wiring, line)


# ==============================================================================
# Wiring shapes
# ==============================================================================

# Every shape is a tuple, so that a net's wiring compares as a multiset.
# Path points carry their extension, -1 when none is given.
def wiring_shapes(layout, library, net_name):
    net = layout.nets[net_name]
    shapes = []
    for text in net.wiring:
        try:
            shapes += path_shapes(text.split(), layout, library)
        except (IndexError, ValueError) as error:
            raise ReadError(f"{layout.path}:{net.line}: net {net_name}: unparsed wiring ({error})")
        except ReadError as error:
            raise ReadError(f"{layout.path}:{net.line}: net {net_name}: {error}")
    return Counter(shapes)


def point(words, index, last):
    if words[index] != "(":
        raise ValueError(f"point expected at {words[index]}")
    values = []
    index += 1
    while words[index] != ")":
        values.append(words[index])
        index += 1
    if len(values) not in (2, 3):
        raise ValueError(f"point of {len(values)} values")
    if "*" in values[:2] and last is None:
        raise ValueError("repeated coordinate without a previous point")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else -1
    return (x, y, extension), index + 1


def path_shapes(words, layout, library):
    shapes = []
    index = 0
    count = len(words)
    while index < count:
        if index and words[index] != "NEW":
            raise ValueError(f"token {words[index]}")
        if words[index] == "NEW":
            index += 1
        layer = words[index]
        if layer not in library.routing:
            raise ReadError(f"unknown routing layer {layer}")
        index += 1
        width = ""
        if words[index] == "TAPER":
            width = "TAPER"
            index += 1
        elif words[index] == "TAPERRULE":
            width = "TAPERRULE " + words[index + 1]
            index += 2
        style = ""
        if words[index] == "STYLE":
            style = words[index + 1]
            index += 2

        last = None
        mask = ""
        made = 0
        via_pending = None
        while index < count and words[index] != "NEW":
            word = words[index]
            if word == "(":
                if via_pending:
                    raise ReadError(f"via {via_pending} of unknown layers is followed by a point")
                new, index = point(words, index, last)
                if last is not None and new != last:
                    ends = sorted((last, new))
                    shapes.append(("wire", layer, ends[0], ends[1], width, style, mask))
                    made += 1
                last = new
                mask = ""
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "VIRTUAL":
                last, index = point(words, index + 1, last)
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError("RECT")
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                x, y = last[0], last[1]
                shapes.append(("rect", layer, min(x + x1, x + x2), min(y + y1, y + y2),
                               max(x + x1, x + x2), max(y + y1, y + y2), mask))
                made += 1
                mask = ""
                index += 7
            else:
                if word not in layout.vias and word not in library.vias:
                    raise ReadError(f"unparsed wiring token {word}")
                if last is None:
                    raise ValueError(f"via {word} without a point")
                orient = ""
                if index + 1 < count and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                shapes.append(("via", word, last[0], last[1], orient, mask))
                made += 1
                mask = ""
                index += 1
                metals = [name for name in layout.vias.get(word) or library.vias[word]
                          if name in library.routing]
                if len(metals) == 2 and layer in metals:
                    layer = metals[1 - metals.index(layer)]
                else:
                    via_pending = word
        if last is None:
            raise ValueError("wiring element without a point")
        if not made:
            shapes.append(("wire", layer, last, last, width, style, mask))
    return shapes


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def shape_text(shape, units):
    kind = shape[0]
    if kind == "wire":
        _, layer, one, two, width, style, mask = shape
        text = f"{layer} ({microns(one[0], units)} {microns(one[1], units)})-({microns(two[0], units)} {microns(two[1], units)})"
    elif kind == "via":
        _, name, x, y, orient, mask = shape
        text = f"{name} at ({microns(x, units)} {microns(y, units)})"
    else:
        _, layer, x1, y1, x2, y2, mask = shape
        text = f"{layer} patch ({microns(x1, units)} {microns(y1, units)} {microns(x2, units)} {microns(y2, units)})"
    return text


# ==============================================================================
# Clock nets
# ==============================================================================

# Nets reached from the clock ports through buffers, inverters and the clock
# input of clock gates, kept only where a clock pin lies downstream.
def clock_nets(layout, library):
    pins_of = {}
    for name, net in layout.nets.items():
        for component, pin in net.conns:
            if component != "PIN":
                pins_of.setdefault(component, {})[pin] = name

    roots = [name for name, net in layout.nets.items()
             if any(component == "PIN" and pin in CLOCK_PORTS for component, pin in net.conns)]
    ports = {pin for net in roots for component, pin in layout.nets[net].conns if component == "PIN"}
    missing = sorted(set(CLOCK_PORTS) - ports)
    if missing:
        raise ReadError(f"{layout.path}: no net on the clock ports {' '.join(missing)}")

    children = {}
    sinks = Counter()
    gated = set()
    order = []
    queue = list(roots)
    seen = set(roots)
    while queue:
        name = queue.pop()
        order.append(name)
        children[name] = []
        for component, pin in layout.nets[name].conns:
            if component == "PIN":
                continue
            master = layout.components.get(component)
            if master is None:
                raise ReadError(f"{layout.path}: net {name} reaches {component}, which is not a component")
            if library.clock_input(master, pin):
                for output in library.outputs(master):
                    driven = pins_of.get(component, {}).get(output)
                    if driven is None:
                        continue
                    children[name].append(driven)
                    if master.startswith(GATE_PREFIXES):
                        gated.add(driven)
                    if driven not in seen:
                        seen.add(driven)
                        queue.append(driven)
            elif library.is_sink(master, pin):
                sinks[name] += 1

    reaches = set()
    for name in reversed(order):
        if sinks[name] or any(child in reaches for child in children[name]):
            reaches.add(name)

    classes = {}
    for name in reaches:
        if name in roots:
            classes[name] = "port"
        elif name in gated:
            classes[name] = "gated"
        elif sinks[name]:
            classes[name] = "leaf"
        else:
            classes[name] = "tree"
    return classes, sinks


def load(path, lef_folder):
    library = Library(lef_folder)
    layout = read_def(path)
    classes, sinks = clock_nets(layout, library)
    return layout, library, classes, sinks


def summary(classes, sinks):
    counts = Counter(classes.values())
    parts = ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES)
    return f"{len(classes)} clock nets ({parts}), {sum(sinks[name] for name in classes)} clock pins"


# ==============================================================================
# Comparison
# ==============================================================================

def difference(base_shapes, eco_shapes, units, examples):
    only_base = base_shapes - eco_shapes
    only_eco = eco_shapes - base_shapes

    def counted(shapes):
        kinds = Counter()
        for shape, number in shapes.items():
            kinds[shape[0]] += number
        words = {"wire": "segments", "via": "vias", "rect": "patches"}
        return ", ".join(f"{kinds[kind]} {words[kind]}" for kind in ("wire", "via", "rect") if kinds[kind]) or "nothing"

    text = f"only in base {counted(only_base)}; only in eco {counted(only_eco)}"
    lines = []
    for side, shapes in (("base", only_base), ("eco", only_eco)):
        for shape in sorted(shapes.elements())[:examples]:
            lines.append(f"    only in {side}: {shape_text(shape, units)}")
    return text, lines


def main():
    parser = argparse.ArgumentParser(description="Compare the clock net wiring of two DEF files.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--allow", action="append", default=[], metavar="NET")
    parser.add_argument("--report")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lef"))
    parser.add_argument("--examples", type=int, default=3)
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(status):
        if arguments.report:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    try:
        for path in (arguments.base, arguments.eco):
            if not os.path.isfile(path):
                raise ReadError(f"{path} not found")

        # Both files read side by side, two processes
        with ProcessPoolExecutor(max_workers=2) as pool:
            base_job = pool.submit(load_shapes, arguments.base, arguments.lef, None)
            eco_job = pool.submit(load_shapes, arguments.eco, arguments.lef, None)
            base = base_job.result()
            eco = eco_job.result()

        # Clock nets of base that are no clock nets of eco
        absent = set(base["classes"]) - set(eco["shapes"])
        if absent & eco["names"]:
            eco = load_shapes(arguments.eco, arguments.lef, absent)
    except ReadError as error:
        say(f"clock_wiring: ERROR {error}")
        return finish(2)

    say(f"clock_wiring: base {arguments.base}: {base['nets']} nets, {base['summary']}")
    say(f"clock_wiring: eco  {arguments.eco}: {eco['nets']} nets, {eco['summary']}")
    if base["units"] != eco["units"]:
        say(f"clock_wiring: ERROR units differ, base {base['units']} and eco {eco['units']} per micron")
        return finish(2)
    if not base["classes"]:
        say("clock_wiring: ERROR no clock nets found in base")
        return finish(2)
    unknown = sorted(set(arguments.allow) - set(base["classes"]))
    if unknown:
        say(f"clock_wiring: ERROR allowed nets are not clock nets of base: {' '.join(unknown)}")
        return finish(2)
    units = base["units"]

    table = {kind: Counter() for kind in CLASSES}
    differing = []
    permitted = []
    for name in sorted(base["classes"]):
        kind = base["classes"][name]
        table[kind]["compared"] += 1
        allowed = name in arguments.allow
        if name not in eco["shapes"]:
            table[kind]["missing"] += 1
            if not allowed:
                differing.append((name, kind, "missing in eco", []))
            continue
        base_net = base["shapes"][name]
        eco_net = eco["shapes"][name]
        if base_net == eco_net:
            table[kind]["equal"] += 1
            continue
        table[kind]["allowed" if allowed else "differing"] += 1
        text, examples = difference(base_net["wiring"], eco_net["wiring"], units, arguments.examples)
        if base_net["rule"] != eco_net["rule"]:
            text += f"; rule {base_net['rule'] or 'default'} became {eco_net['rule'] or 'default'}"
        if allowed:
            permitted.append((name, kind, text))
        else:
            differing.append((name, kind, text, examples))

    added = sorted(set(eco["classes"]) - set(base["classes"]) - set(arguments.allow))
    lost = sorted((set(base["classes"]) & eco["names"]) - set(eco["classes"]) - set(arguments.allow))

    say("")
    say(f"clock_wiring: {'class':<6} {'compared':>8} {'equal':>8} {'differing':>9} {'missing':>8} {'allowed':>8}")
    total = Counter()
    for kind in CLASSES:
        total.update(table[kind])
        row = table[kind]
        say(f"clock_wiring: {kind:<6} {row['compared']:>8} {row['equal']:>8} {row['differing']:>9} {row['missing']:>8} {row['allowed']:>8}")
    say(f"clock_wiring: {'total':<6} {total['compared']:>8} {total['equal']:>8} {total['differing']:>9} {total['missing']:>8} {total['allowed']:>8}")
    say("")

    for name, kind, text in permitted:
        say(f"clock_wiring: ALLOWED {name} ({kind}) {text}")
    for name, kind, text, examples in differing:
        say(f"clock_wiring: DIFF {name} ({kind}) {text}")
        for line in examples:
            say(line)
    for name in added:
        say(f"clock_wiring: NEW {name} ({eco['classes'][name]}) is a clock net of eco only")
    for name in lost:
        say(f"clock_wiring: LOST {name} ({base['classes'][name]}) reaches no clock pin from the ports in eco")

    if differing or added or lost:
        say(f"clock_wiring: FAIL {len(differing)} clock nets differ or are missing, {len(added)} new, "
            f"{len(lost)} lost, of {total['compared']} compared")
        return finish(1)
    say(f"clock_wiring: PASS {total['compared']} clock nets compared, {total['equal']} equal, "
        f"{total['allowed']} allowed to differ")
    return finish(0)


# Every net's wiring is parsed, so that no token passes unread, but only the
# wiring of clock nets leaves the process. The nets of the other
# file's clock tree are read in a second pass where needed.
def load_shapes(path, lef_folder, names):
    layout, library, classes, sinks = load(path, lef_folder)
    shapes = {}
    marked = 0
    for name, net in layout.nets.items():
        wiring = wiring_shapes(layout, library, name)
        if name in classes or net.use == "CLOCK" or (names and name in names):
            shapes[name] = {"wiring": wiring, "rule": net.rule}
        if net.use == "CLOCK" and name not in classes:
            marked += 1
    text = summary(classes, sinks)
    if marked:
        text += f", {marked} other nets marked USE CLOCK"
    return {"units": layout.units, "nets": len(layout.nets), "classes": classes,
            "summary": text, "shapes": shapes, "names": set(layout.nets)}


if __name__ == "__main__":
    sys.exit(main())
