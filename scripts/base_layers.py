#!/usr/bin/env python3
# ==============================================================================
# base_layers.py : metal-only layout against its base layout
# ==============================================================================

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    db = None

RULES          = ("components", "specialnets", "pins", "cells", "layers")
READ_SECTIONS  = ("COMPONENTS", "PINS", "SPECIALNETS")
SECTIONS       = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
                  "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                  "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
PLACE_STATUS   = {"PLACED", "FIXED", "COVER"}
WIRING_STATUS  = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}
SHAPE_OPTIONS  = {"RECT", "POLYGON", "VIA"}
ORIENTS        = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FILL_PREFIXES  = ("FILLER", "DECAP")
DRAWING        = "drawing"
EXAMPLES       = 3
BOX_UM         = 0.1


class ReadError(Exception):
    pass


def listed(items, count=EXAMPLES):
    items = list(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def microns(value, units):
    return f"{value / units:.3f}"


# ==============================================================================
# DEF reading
# ==============================================================================

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.site = None
        self.components = {}
        self.pins = {}
        self.special = {}
        self.declared = {}


def read_def(path):
    design = Design(path)
    readers = {"COMPONENTS": read_component, "PINS": read_pin, "SPECIALNETS": read_special}
    tables = {"COMPONENTS": design.components, "PINS": design.pins, "SPECIALNETS": design.special}
    section = None
    ended = False
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):

            # Header statements and section starts
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[:2] == ["END", "DESIGN"]:
                    ended = True
                elif head[0] == "UNITS":
                    if head[1:3] != ["DISTANCE", "MICRONS"] or len(head) < 4:
                        raise ReadError(f"{path}:{number}: unparsed UNITS line")
                    design.units = int(head[3])
                elif head[0] == "ROW":
                    design.site = row_step(head, path, number, design.site)
                elif head[0] in SECTIONS:
                    section = head[0]
                    if section in READ_SECTIONS:
                        if section in design.declared or len(head) != 3 or not head[1].isdigit():
                            raise ReadError(f"{path}:{number}: unparsed {section} line")
                        design.declared[section] = int(head[1])
                continue

            # Sections not compared
            if section not in READ_SECTIONS:
                if line.lstrip().startswith("END ") and line.split()[1:2] == [section]:
                    section = None
                continue

            # Statements of a compared section
            if not words and line.split()[:2] == ["END", section]:
                if len(tables[section]) != design.declared[section]:
                    raise ReadError(f"{path}: {section} declares {design.declared[section]} entries, "
                                    f"{len(tables[section])} read")
                section = None
                continue

            for word in line.split():
                if not words:
                    start = number
                if word != ";":
                    words.append(word)
                    continue
                if len(words) < 2 or words[0] != "-":
                    raise ReadError(f"{path}:{start}: unparsed {section} statement")
                try:
                    name, value = readers[section](words)
                except (IndexError, ValueError):
                    raise ReadError(f"{path}:{start}: unparsed {section} statement") from None
                if name in tables[section]:
                    raise ReadError(f"{path}:{start}: {name} defined twice in {section}")
                tables[section][name] = value
                words = []

    if section is not None:
        raise ReadError(f"{path}: section {section} not closed")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN")
    if design.units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    for needed in READ_SECTIONS:
        if needed not in design.declared:
            raise ReadError(f"{path}: no {needed} section")
        if not design.declared[needed]:
            raise ReadError(f"{path}: {needed} section is empty")
    if design.site is None:
        raise ReadError(f"{path}: no ROW with a site step")
    return design


def row_step(words, path, number, site):
    try:
        step = int(words[words.index("STEP") + 1])
    except (ValueError, IndexError):
        raise ReadError(f"{path}:{number}: unparsed ROW line") from None
    if step <= 0:
        return site
    return step if site is None else min(site, step)


def read_component(words):
    place = None
    orient = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(words[index])
        key = words[index + 1]
        if key in PLACE_STATUS:
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise ValueError(key)
            place = (int(words[index + 3]), int(words[index + 4]))
            orient = words[index + 6]
            index += 7
            continue
        index += 2
        while index < len(words) and words[index] != "+":
            index += 1
    return words[1], (words[2], place, orient)


def read_pin(words):
    return words[1], tuple(words[2:])


# A net keeps its attributes in order and its wires and vias as a multiset,
# each wire or via with its points resolved, so that "*" coordinates and
# the order of the NEW statements do not matter.
def read_special(words):
    attributes = []
    elements = Counter()
    element = None
    status = None
    last = None
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "+" and following in WIRING_STATUS:
            if element:
                elements[tuple(element)] += 1
            status = following
            index += 3 if following == "SHIELD" else 2
            element = [status, words[index], str(int(words[index + 1]))]
            last = None
            index += 2
            continue
        if word == "NEW" and element is not None:
            elements[tuple(element)] += 1
            element = [status, words[index + 1], str(int(words[index + 2]))]
            last = None
            index += 3
            continue
        if word == "+" and element is not None and following not in WIRING_OPTIONS:
            elements[tuple(element)] += 1
            element = None
        if word == "+" and following in SHAPE_OPTIONS and element is None:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            elements[tuple(words[index + 1:end])] += 1
            index = end
            continue
        if word == "(" and element is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(word)
            if last is None and "*" in values[:2]:
                raise ValueError(word)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            element.append(f"( {x} {y}{' ' + values[2] if len(values) == 3 else ''} )")
            index = end + 1
            continue
        (element if element is not None else attributes).append(word)
        index += 1
    if element:
        elements[tuple(element)] += 1
    return words[1], (tuple(attributes), elements)


# ==============================================================================
# DEF rules
# ==============================================================================

def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def place_text(place, units):
    if place is None:
        return "unplaced"
    return f"({microns(place[0], units)}, {microns(place[1], units)})"


def rule_components(base, layout):
    units = base.units
    moved, resized, reoriented = [], [], []
    compared = 0
    fill = 0
    for name, (master, place, orient) in base.components.items():
        if name not in layout.components:
            continue
        compared += 1
        fill += is_fill(master)
        new_master, new_place, new_orient = layout.components[name]
        if new_place != place:
            moved.append(f"{name} {master} moved from {place_text(place, units)} to {place_text(new_place, units)} um")
        if new_master != master:
            resized.append(f"{name} {master} became {new_master}")
        if new_orient != orient:
            reoriented.append(f"{name} {master} turned from {orient} to {new_orient}")
    missing = [f"{name} {base.components[name][0]} missing"
               for name in base.components if name not in layout.components]
    added = [f"{name} {layout.components[name][0]} added"
             for name in layout.components if name not in base.components]
    groups = (moved, resized, reoriented, missing, added)
    text = (f"{compared} compared ({fill} fill and decap), {len(moved)} moved, {len(resized)} resized, "
            f"{len(reoriented)} reoriented, {len(missing)} missing, {len(added)} added")
    details = [line for group in groups for line in group[:EXAMPLES]]
    return not any(groups), text, details


def rule_specialnets(base, layout):
    differ = []
    details = []
    shapes = 0
    for name, (attributes, elements) in base.special.items():
        if name not in layout.special:
            continue
        shapes += sum(elements.values())
        new_attributes, new_elements = layout.special[name]
        only_base = elements - new_elements
        only_layout = new_elements - elements
        if attributes == new_attributes and not only_base and not only_layout:
            continue
        differ.append(name)
        line = (f"{name}: {sum(only_base.values())} of its wires and vias only in base, "
                f"{sum(only_layout.values())} only in layout")
        if attributes != new_attributes:
            line += ", other attributes"
        details.append(line)
        for label, items in (("only in base  ", only_base), ("only in layout", only_layout)):
            for element in sorted(items)[:EXAMPLES]:
                details.append(f"  {label} {' '.join(element)}")
    missing = [name for name in base.special if name not in layout.special]
    added = [name for name in layout.special if name not in base.special]
    if missing:
        details.append(f"missing {listed(missing)}")
    if added:
        details.append(f"added {listed(added)}")
    compared = len(base.special) - len(missing)
    text = (f"{compared} nets compared, {shapes} wires and vias, {len(differ)} differ, "
            f"{len(missing)} missing, {len(added)} added")
    return not (differ or missing or added), text, details


def first_difference(words, new_words, span=10):
    index = 0
    while index < min(len(words), len(new_words)) and words[index] == new_words[index]:
        index += 1
    start = max(0, index - 2)
    return " ".join(words[start:start + span]), " ".join(new_words[start:start + span])


def rule_pins(base, layout):
    differ = []
    for name, words in base.pins.items():
        if name in layout.pins and layout.pins[name] != words:
            old, new = first_difference(words, layout.pins[name])
            differ.append(f"{name}: '{old}' became '{new}'")
    missing = [name for name in base.pins if name not in layout.pins]
    added = [name for name in layout.pins if name not in base.pins]
    details = differ[:EXAMPLES]
    if missing:
        details.append(f"missing {listed(missing)}")
    if added:
        details.append(f"added {listed(added)}")
    compared = len(base.pins) - len(missing)
    text = f"{compared} compared, {len(differ)} differ, {len(missing)} missing, {len(added)} added"
    return not (differ or missing or added), text, details


# ==============================================================================
# Layer map
# ==============================================================================

# Names of the kit's layers
def read_layer_map(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReadError(f"{path}: {error}") from None
    names = {}
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0]
        words = (properties.findtext("name") or "").replace("/", " ").split()
        while words and words[0].isdigit():
            words.pop(0)
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        if len(words) >= 2:
            names[(layer, datatype)] = (words[0], " ".join(words[1:]).lower())
    if not names:
        raise ReadError(f"{path}: no layers")
    return names


def resolve(names, layer_map):
    drawing = {}
    for key, (name, purpose) in layer_map.items():
        if purpose == DRAWING:
            drawing.setdefault(name, set()).add(key)
    keys = set()
    for name in names:
        if len(drawing.get(name, ())) != 1:
            raise ReadError(f"layer {name} has no single drawing datatype in the layer map")
        keys |= drawing[name]
    return keys


def layer_label(key, layer_map):
    name, purpose = layer_map.get(key, ("unnamed", ""))
    return f"{name} {purpose}".strip() + f" {key[0]}/{key[1]}"


# ==============================================================================
# GDS reading
# ==============================================================================

def box_key(box):
    return ("box", box.left, box.bottom, box.right, box.top)


def contour(points):
    points = [(point.x, point.y) for point in points]
    first = points.index(min(points))
    return tuple(points[first:] + points[:first])


def shape_key(shape):
    if shape.is_box():
        return box_key(shape.box)
    if shape.is_path():
        path = shape.path
        points = tuple((point.x, point.y) for point in path.each_point())
        begin, end = path.bgn_ext, path.end_ext
        if points[::-1] < points:
            points, begin, end = points[::-1], end, begin
        return ("path", path.width, begin, end, path.round, points)
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            return box_key(polygon.bbox())
        holes = sorted(contour(polygon.each_point_hole(index)) for index in range(polygon.holes()))
        return ("polygon", contour(polygon.each_point_hull()), tuple(holes))
    if shape.is_text():
        text = shape.text
        trans = text.trans
        return ("text", text.string, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y, text.size)
    return ("other", str(shape))


def instance_key(instance, names):
    if instance.is_complex():
        place = str(instance.cplx_trans)
    else:
        trans = instance.trans
        place = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    key = (names[instance.cell_index], place)
    if instance.is_regular_array():
        key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return key


def copies(key):
    return key[-2] * key[-1] if len(key) > 2 else 1


class Library:
    """Geometry of a GDS file: top cell shapes by layer, its instances, cell definitions."""

    def __init__(self, path):
        if db is None:
            raise ReadError("the klayout module is not available to this Python")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ReadError(f"{path}: {str(error).splitlines()[0]}") from None
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ReadError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.instances = Counter(instance_key(instance, self.names) for instance in self.top.each_inst())
        if not self.instances:
            raise ReadError(f"{path}: top cell {self.top.name} holds no instances")
        self.counts = {}
        self.definitions = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() != self.top.cell_index():
                self.definitions[cell.name] = self.definition(cell)

    def shapes(self, key):
        index = self.layers.get(key)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in self.top.shapes(index).each())

    # Digests of a cell by layer
    def definition(self, cell):
        digests = {}
        for key, index in self.layers.items():
            shapes = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            if shapes:
                digests[key] = hashlib.sha256(repr(shapes).encode()).hexdigest()
        children = sorted(instance_key(instance, self.names) for instance in cell.each_inst())
        if children:
            digests["instances"] = hashlib.sha256(repr(children).encode()).hexdigest()
        return digests

    # Flattened shape counts
    def flat(self, name):
        if name not in self.counts:
            cell = self.layout.cell(name)
            counts = Counter()
            for key, index in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[key] = size
            for instance in cell.each_inst():
                child = instance_key(instance, self.names)
                for key, size in self.flat(child[0]).items():
                    counts[key] += size * copies(child)
            self.counts[name] = counts
        return self.counts[name]

    def top_counts(self):
        counts = Counter()
        for key, index in self.layers.items():
            counts[key] += self.top.shapes(index).size()
        for instance, number in self.instances.items():
            for key, size in self.flat(instance[0]).items():
                counts[key] += size * number * copies(instance)
        return counts


# ==============================================================================
# GDS rules
# ==============================================================================

def rule_cells(base, layout, allowed, layer_map):
    # Cells of both sides
    differ = []
    only = {"base": [], "layout": []}
    refused = []
    for name, digests in base.definitions.items():
        if name in layout.definitions and layout.definitions[name] != digests:
            other = layout.definitions[name]
            keys = sorted(key for key in set(digests) | set(other) if digests.get(key) != other.get(key))
            labels = [key if key == "instances" else layer_label(key, layer_map) for key in keys]
            differ.append(f"{name} differs on {listed(labels, 6)}")

    # Cells of one side
    for side, library, other in (("base", base, layout), ("layout", layout, base)):
        for name in library.definitions:
            if name in other.definitions:
                continue
            only[side].append(name)
            layers = set(library.flat(name))
            # A cell of one side alone passes only as a via of the allowed layers
            if not layers or not layers <= allowed:
                labels = sorted(layer_label(key, layer_map) for key in layers - allowed)
                refused.append(f"{name} only in {side}, " + (f"on {listed(labels, 6)}" if labels else "empty"))
    details = differ[:EXAMPLES] + refused[:EXAMPLES]
    for side, names in only.items():
        if names:
            details.append(f"only in {side}: {listed(names)}")
    if base.top.name != layout.top.name:
        refused.append("top cell")
        details.insert(0, f"top cell {base.top.name} became {layout.top.name}")
    compared = sum(1 for name in base.definitions if name in layout.definitions)
    text = (f"{compared} compared, {len(differ)} differ, {len(only['base'])} only in base, "
            f"{len(only['layout'])} only in layout, {len(refused)} of them refused")
    return not (differ or refused), text, details


# Instances are compared as a multiset of cell and transformation. Each one
# on a single side counts its cell's flattened shapes on that side's layers,
# so a changed via or a moved cell shows on every layer it covers. A change
# inside a cell's definition is left to the cells rule, so the counts of a
# layer may differ while its shapes and instances are the same.
def rule_layers(base, layout, allowed, layer_map, say):
    # Top cell shapes
    only_base = {}
    only_layout = {}
    for key in set(base.layers) | set(layout.layers):
        base_shapes = base.shapes(key)
        layout_shapes = layout.shapes(key)
        only_base[key] = sum((base_shapes - layout_shapes).values())
        only_layout[key] = sum((layout_shapes - base_shapes).values())

    # Instances of one side
    for library, other, counts in ((base, layout, only_base), (layout, base, only_layout)):
        for instance, number in (library.instances - other.instances).items():
            for key, size in library.flat(instance[0]).items():
                counts[key] = counts.get(key, 0) + size * number * copies(instance)

    # Layer lines
    base_counts = base.top_counts()
    layout_counts = layout.top_counts()
    kept = []
    changed = []
    width = max(len(layer_label(key, layer_map)) for key in only_base)
    for key in sorted(only_base):
        label = layer_label(key, layer_map)
        kind = "allowed" if key in allowed else "kept"
        differs = only_base[key] or only_layout[key]
        if differs:
            (changed if key in allowed else kept).append(label)
        say(f"base_layers: layer {label:<{width}} {kind:<7} {'DIFF' if differs else 'same'} "
            f"base {base_counts[key]:>9} layout {layout_counts[key]:>9} "
            f"only base {only_base[key]:>7} only layout {only_layout[key]:>7}")
    text = (f"{len(only_base)} layers, {len(changed)} allowed differ, {len(kept)} kept differ"
            + (f" ({listed(kept, 8)})" if kept else ""))
    return not kept, text, []


# ==============================================================================
# Check
# ==============================================================================

def check(options, say):
    started = time.time()

    # Inputs
    for path in (options.base_def, options.def_file, options.base_gds, options.gds):
        if not os.path.isfile(path):
            raise ReadError(f"{path} not found")
    layer_map = read_layer_map(options.layer_map)
    allowed = resolve(options.allow, layer_map)

    # DEF rules
    base = read_def(options.base_def)
    layout = read_def(options.def_file)
    if base.units != layout.units:
        raise ReadError(f"the DEF files have {base.units} and {layout.units} units per micron")
    for label, design in (("base  ", base), ("layout", layout)):
        say(f"base_layers: {label} {design.path}, {len(design.components)} components, "
            f"{len(design.pins)} pins, {len(design.special)} special nets, site {microns(design.site, design.units)} um")
    results = {}
    results["components"] = rule_components(base, layout)
    results["specialnets"] = rule_specialnets(base, layout)
    results["pins"] = rule_pins(base, layout)
    say(f"base_layers: DEF read and compared, {time.time() - started:.0f} s")

    # GDS rules
    base_library = Library(options.base_gds)
    layout_library = Library(options.gds)
    if base_library.layout.dbu != layout_library.layout.dbu:
        raise ReadError(f"the GDS files have {base_library.layout.dbu} and {layout_library.layout.dbu} um units")
    for label, library in (("base  ", base_library), ("layout", layout_library)):
        say(f"base_layers: {label} {library.path}, top {library.top.name}, "
            f"{sum(library.instances.values())} instances, {len(library.definitions)} cells")
    say(f"base_layers: allowed {', '.join(sorted(layer_label(key, layer_map) for key in allowed))}")
    results["cells"] = rule_cells(base_library, layout_library, allowed, layer_map)
    results["layers"] = rule_layers(base_library, layout_library, allowed, layer_map, say)

    # Rule lines
    for rule in RULES:
        ok, text, details = results[rule]
        say(f"base_layers: {'PASS' if ok else 'FAIL'} {rule:<11} {text}")
        for line in details:
            say(f"    {line}")

    # Verdict
    failed = [rule for rule in RULES if not results[rule][0]]
    seconds = time.time() - started
    if failed:
        say(f"base_layers: FAIL {len(failed)} of {len(RULES)} rules ({', '.join(failed)}), {seconds:.0f} s")
        return 1
    say(f"base_layers: PASS all {len(RULES)} rules, {len(allowed)} layers allowed to change, {seconds:.0f} s")
    return 0


# ==============================================================================
# GDS copies
# ==============================================================================

# A copy written by the klayout module differs from its source in its
# bytes, not in its geometry.
def write_copy(options, say):
    source, target = options.copy
    if db is None:
        raise ReadError("the klayout module is not available to this Python")
    if not os.path.isfile(source):
        raise ReadError(f"{source} not found")
    layout = db.Layout()
    layout.read(source)
    # Box at the cell centre
    note = "rewritten"
    if options.add_box:
        layer_map = read_layer_map(options.layer_map)
        (layer, datatype), = resolve([options.add_box], layer_map)
        cell = layout.cell(options.cell) if options.cell else layout.top_cell()
        if cell is None:
            raise ReadError(f"{source}: no cell {options.cell}")
        centre = cell.bbox().center()
        half = round(BOX_UM / layout.dbu / 2)
        cell.shapes(layout.layer(layer, datatype)).insert(
            db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        note = (f"{BOX_UM:g} um box on {options.add_box} {layer}/{datatype} in {cell.name} at "
                f"({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    layout.write(target)
    say(f"base_layers: copy {target} of {source}, {note}")
    return 0


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only layout with its base layout.")
    parser.add_argument("--base-def", help="DEF of the base layout")
    parser.add_argument("--base-gds", help="GDS of the base layout")
    parser.add_argument("--def", dest="def_file", help="DEF of the metal-only layout")
    parser.add_argument("--gds", help="GDS of the metal-only layout")
    parser.add_argument("--layer-map", required=True, help="layer properties file of the kit")
    parser.add_argument("--allow", action="append", default=[], metavar="LAYER",
                        help="layer whose drawing datatype may change")
    parser.add_argument("--report")
    parser.add_argument("--copy", nargs=2, metavar=("SOURCE", "TARGET"), help="write a copy of a GDS instead")
    parser.add_argument("--add-box", metavar="LAYER", help="with --copy, a box on this layer")
    parser.add_argument("--cell", help="with --add-box, the cell that takes the box")
    options = parser.parse_args()
    if not options.copy:
        for name in ("base_def", "base_gds", "def_file", "gds"):
            if not getattr(options, name):
                parser.error("--base-def, --base-gds, --def and --gds are needed")
        if not options.allow:
            parser.error("no --allow layer given")

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Whatever stops the check fails it
    try:
        status = write_copy(options, say) if options.copy else check(options, say)
    except ReadError as error:
        say(f"base_layers: ERROR {error}")
        status = 2
    except Exception as error:
        say(f"base_layers: ERROR {type(error).__name__} {error}")
        status = 2
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
