import argparse
import re
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
arguments = parser.parse_args()

faults = Counter()
shown = 20


# Only the first faults of each kind are printed, since a LEF from the wrong
# frame fails every pin.
def fault(message, kind="other"):
    faults[kind] += 1
    if faults[kind] <= shown:
        print(f"FAIL: {message}")


def stop(message):
    print(f"FAIL: {message}")
    print(f"LEF FAIL {arguments.lef}")
    sys.exit(1)


# LEF READER
# A plain reader of the statements that a block abstract uses. Anything
# else stops the check rather than being skipped.
class LefError(Exception):
    pass


class Reader:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        found = self.next()
        if found != name:
            raise LefError(f"END {found} closes {name}")


def read_geometry(reader, owner):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{keyword} before any LAYER in {owner}")
            if words and words[0] == "MASK":
                words = words[2:]
            shapes.append((layer, keyword, [float(word) for word in words]))
        else:
            raise LefError(f"unexpected {keyword} in {owner}")


def read_lef(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    macros = {}
    units = None
    while reader.position < len(reader.tokens):
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif keyword == "UNITS":
            while (word := reader.next()) != "END":
                values = reader.statement()
                if word == "DATABASE" and values[0] == "MICRONS":
                    units = int(values[1])
            reader.end("UNITS")
        elif keyword == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif keyword == "END":
            reader.end("LIBRARY")
        else:
            raise LefError(f"unexpected {keyword} at the top level")
    return units, macros


def read_macro(reader, name):
    macro = {"pins": {}, "obstructions": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            reader.end(name)
            return macro
        if keyword == "PIN":
            pin_name = reader.next()
            pin = {"shapes": []}
            while True:
                word = reader.next()
                if word == "END":
                    reader.end(pin_name)
                    break
                if word == "PORT":
                    pin["shapes"] += read_geometry(reader, f"pin {pin_name}")
                elif word in ("DIRECTION", "USE", "SHAPE"):
                    pin[word] = reader.statement()[0]
                elif word.startswith("ANTENNA"):
                    reader.statement()
                else:
                    raise LefError(f"unexpected {word} in pin {pin_name}")
            if pin_name in macro["pins"]:
                raise LefError(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(reader, "OBS")
        elif keyword in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
            if keyword in macro:
                raise LefError(f"{keyword} is given twice")
            macro[keyword] = reader.statement()
        else:
            raise LefError(f"unexpected {keyword} in macro {name}")


# GEOMETRY IN DATABASE UNITS
def simplify(points):
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    kept = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        if (point[0] - before[0]) * (after[1] - point[1]) != (point[1] - before[1]) * (after[0] - point[0]):
            kept.append(point)
    return kept


def same_cycle(first, second):
    if len(first) != len(second):
        return False
    for candidate in (second, second[::-1]):
        for start in range(len(candidate)):
            if candidate[start:] + candidate[:start] == first:
                return True
    return False


def polygon_area(points):
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def clip(points, inside, cross):
    clipped = []
    for index, point in enumerate(points):
        previous = points[index - 1]
        if inside(point):
            if not inside(previous):
                clipped.append(cross(previous, point))
            clipped.append(point)
        elif inside(previous):
            clipped.append(cross(previous, point))
    return clipped


# A rectilinear shape as horizontal slabs, one rectangle per slab and
# interval.
def rectangles(polygon):
    edges = []
    for index, (x1, y1) in enumerate(polygon):
        x2, y2 = polygon[(index + 1) % len(polygon)]
        if x1 == x2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            raise LefError("a shape with a slanted edge")
    levels = sorted({y for _, y in polygon})
    found = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            found.append((left, bottom, right, top))
    return found


# The area of a shape that lies outside the outline, from the outline
# clipped to each of the shape's rectangles.
def area_outside(shape, outline):
    outside = 0
    for left, bottom, right, top in rectangles(shape):
        points = list(outline)
        for inside, cross in (
            (lambda p: p[0] >= left, lambda p, q: (left, p[1] + (q[1] - p[1]) * (left - p[0]) / (q[0] - p[0]))),
            (lambda p: p[0] <= right, lambda p, q: (right, p[1] + (q[1] - p[1]) * (right - p[0]) / (q[0] - p[0]))),
            (lambda p: p[1] >= bottom, lambda p, q: (p[0] + (q[0] - p[0]) * (bottom - p[1]) / (q[1] - p[1]), bottom)),
            (lambda p: p[1] <= top, lambda p, q: (p[0] + (q[0] - p[0]) * (top - p[1]) / (q[1] - p[1]), top)),
        ):
            points = clip(points, inside, cross)
            if not points:
                break
        outside += (right - left) * (top - bottom) - (polygon_area(points) if points else 0)
    return outside


# DATABASE
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None:
    stop(f"cannot read {arguments.database}")
block = database.getChip().getBlock()
per_micron = block.getDbUnitsPerMicron()
die = simplify([(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
die_left = min(x for x, _ in die)
die_bottom = min(y for _, y in die)
width = max(x for x, _ in die) - die_left
height = max(y for _, y in die) - die_bottom
outline = [(x - die_left, y - die_bottom) for x, y in die]
notch_area = width * height - polygon_area(outline)
print(f"database {block.getName()}: die {width / per_micron} x {height / per_micron} um from "
      f"({die_left / per_micron}, {die_bottom / per_micron}), {len(outline)} vertices, "
      f"notch {notch_area / per_micron ** 2:.0f} um2")


def microns(value):
    return f"{value / per_micron:g}"


def to_database(value):
    scaled = value * per_micron
    if abs(scaled - round(scaled)) > 1e-6:
        raise LefError(f"{value} um is off the {1 / per_micron} um grid")
    return round(scaled)


def shape_points(kind, values):
    numbers = [to_database(value) for value in values]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if kind == "RECT":
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return points


def describe(layer, kind, values):
    return f"{layer} {kind} " + " ".join(f"{value:g}" for value in values)


# LEF
try:
    lef_units, macros = read_lef(arguments.lef)
except (OSError, LefError, ValueError, IndexError) as error:
    stop(f"cannot read {arguments.lef}: {error}")
if lef_units != per_micron:
    fault(f"the LEF has {lef_units} database units per micron, the database {per_micron}")
if list(macros) != [block.getName()]:
    stop(f"the LEF holds macros {list(macros)}, not only {block.getName()}")
macro = macros[block.getName()]

try:
    # ORIGIN, FOREIGN AND SIZE
    # Shapes are given from the die's lower-left corner. The GDS cell keeps
    # the database's coordinates, so FOREIGN names that corner in them.
    if macro.get("CLASS") != ["BLOCK"]:
        fault(f"CLASS is {macro.get('CLASS')}, not BLOCK")
    origin = [to_database(float(word)) for word in macro.get("ORIGIN", [])]
    if origin != [0, 0]:
        fault(f"ORIGIN is {macro.get('ORIGIN')}, not 0 0 at the die's lower-left corner")
    foreign = macro.get("FOREIGN", [])
    if len(foreign) < 3 or foreign[0] != block.getName() or [to_database(float(word)) for word in foreign[1:3]] != [die_left, die_bottom]:
        fault(f"FOREIGN is {foreign}, not {block.getName()} {microns(die_left)} {microns(die_bottom)}")
    size = macro.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY" or [to_database(float(size[0])), to_database(float(size[2]))] != [width, height]:
        fault(f"SIZE is {' '.join(size)}, not {microns(width)} BY {microns(height)}")

    # OUTLINE
    overlaps = [(kind, values) for layer, kind, values in macro["obstructions"] if layer == "OVERLAP"]
    if len(overlaps) != 1 or overlaps[0][0] != "POLYGON":
        fault(f"OVERLAP has {len(overlaps)} shapes, not one POLYGON")
    else:
        polygon = simplify(shape_points(*overlaps[0]))
        if not same_cycle(polygon, outline):
            fault("the OVERLAP polygon " + " ".join(f"({microns(x)}, {microns(y)})" for x, y in polygon)
                  + " is not the die's " + " ".join(f"({microns(x)}, {microns(y)})" for x, y in outline))

    # OBSTRUCTIONS
    technology_layers = {layer.getName() for layer in database.getTech().getLayers()}
    layers = set()
    for layer, kind, values in macro["obstructions"]:
        if layer == "OVERLAP":
            continue
        layers.add(layer)
        if layer not in technology_layers:
            fault(f"OBS names layer {layer}, which the technology does not have")
        points = shape_points(kind, values)
        outside = area_outside(points, outline)
        if outside > 0:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            beyond = min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height
            where = "beyond SIZE" if beyond else "in the notch"
            fault(f"OBS {describe(layer, kind, values)} lies {where}, {outside / per_micron ** 2:.0f} um2 outside the L", "obstruction")

    if not layers:
        fault("OBS obstructs no layer besides OVERLAP")

    # PINS
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "FEEDTHRU"}
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pin = macro["pins"].get(name)
        if pin is None:
            fault(f"pin {name} of the database is missing")
            continue
        expected = sorted(
            (box.getTechLayer().getName(), box.xMin() - die_left, box.yMin() - die_bottom, box.xMax() - die_left, box.yMax() - die_bottom)
            for bpin in bterm.getBPins() for box in bpin.getBoxes()
        )
        found = []
        for layer, kind, values in pin["shapes"]:
            points = shape_points(kind, values)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if kind != "RECT" and len(rectangles(points)) != 1:
                fault(f"pin {name} has a shape that is not a rectangle: {describe(layer, kind, values)}")
            found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            if area_outside(points, outline) > 0:
                fault(f"pin {name} {describe(layer, kind, values)} lies outside the L", "pin")
        found.sort()
        if found != expected:
            missing = list((Counter(expected) - Counter(found)).elements())
            extra = list((Counter(found) - Counter(expected)).elements())
            fault(f"pin {name}: {len(missing)} shape(s) of the database missing, such as {missing[:2]}, "
                  f"and {len(extra)} other(s), such as {extra[:2]} (database units from the die's corner)", "pin")
        if pin.get("DIRECTION") != directions.get(bterm.getIoType()):
            fault(f"pin {name} has DIRECTION {pin.get('DIRECTION')}, the database {bterm.getIoType()}")
        if pin.get("USE", "SIGNAL") != bterm.getSigType():
            fault(f"pin {name} has USE {pin.get('USE')}, the database {bterm.getSigType()}")
        checked += 1
    names = {bterm.getName() for bterm in block.getBTerms()}
    for name in macro["pins"]:
        if name not in names:
            fault(f"pin {name} is not in the database")
except (LefError, ValueError, IndexError) as error:
    stop(f"cannot check {arguments.lef}: {error}")

# READ BY OPENROAD
# The LEF must also load as a library next to the kit's technology.
library_database = odb.dbDatabase.create()
odb.read_lef(library_database, arguments.tech_lef)
library = odb.read_lef(library_database, arguments.lef) if library_database.getTech() is not None else None
master = library.findMaster(block.getName()) if library is not None else None
if master is None:
    fault(f"OpenROAD does not read {block.getName()} from {arguments.lef}")
elif (master.getWidth(), master.getHeight()) != (width, height) or len(master.getMTerms()) != len(macro["pins"]):
    fault(f"OpenROAD reads {master.getWidth()} x {master.getHeight()} and {len(master.getMTerms())} pins")

for kind, count in faults.items():
    if count > shown:
        print(f"FAIL: {count - shown} more faults of kind {kind} not listed")
if faults:
    print(f"LEF FAIL {arguments.lef}: {sum(faults.values())} fault(s)")
    sys.exit(1)
print(f"LEF PASS {arguments.lef}: origin at the die's corner ({microns(die_left)}, {microns(die_bottom)}), "
      f"SIZE {microns(width)} BY {microns(height)}, L of {len(outline)} vertices on OVERLAP, "
      f"{len(macro['obstructions']) - 1} obstructions on {len(layers)} layers clear of the notch, {checked} pins")
