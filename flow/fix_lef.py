import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# GEOMETRY IN DATABASE UNITS
def simplify(points):
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    kept = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
        if cross != 0:
            kept.append(point)
    return kept


def polygon_area(points):
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


# Sutherland-Hodgman against the rectangle, which gives the right area for a
# concave subject such as the L.
def area_inside(rect, polygon):
    x1, y1, x2, y2 = rect
    edges = [
        (lambda p: p[0] >= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x2, lambda p, q: (x2, p[1] + (q[1] - p[1]) * (x2 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
        (lambda p: p[1] <= y2, lambda p, q: (p[0] + (q[0] - p[0]) * (y2 - p[1]) / (q[1] - p[1]), y2)),
    ]
    points = list(polygon)
    for inside, cross in edges:
        clipped = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point):
                if not inside(previous):
                    clipped.append(cross(previous, point))
                clipped.append(point)
            elif inside(previous):
                clipped.append(cross(previous, point))
        points = clipped
        if not points:
            return 0
    return polygon_area(points)


# The outline as horizontal slabs, one rectangle per slab and interval.
def rectangles(polygon):
    levels = sorted({y for _, y in polygon})
    edges = []
    for index, (x1, y1) in enumerate(polygon):
        x2, y2 = polygon[(index + 1) % len(polygon)]
        if x1 == x2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    found = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            found.append((left, bottom, right, top))
    merged = []
    for rect in found:
        for index, other in enumerate(merged):
            if other[0] == rect[0] and other[2] == rect[2] and other[3] == rect[1]:
                merged[index] = (other[0], other[1], other[2], rect[3])
                break
        else:
            merged.append(rect)
    return merged


# NUMBERS
class Units:
    def __init__(self, per_micron):
        self.per_micron = per_micron
        self.decimals = len(str(per_micron)) - 1

    def to_database(self, text):
        value = float(text) * self.per_micron
        if abs(value - round(value)) > 1e-6:
            fail(f"{text} um is off the {1 / self.per_micron} um grid")
        return round(value)

    def to_microns(self, value):
        text = f"{value / self.per_micron:.{self.decimals}f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text


# FIX
# The abstract writer puts the origin at (0, 0) of the database, takes SIZE
# from the die's upper corner and copies the floorplan's notch obstruction
# onto every layer. The block is written here with its origin at the die's
# lower-left corner, SIZE of the bounding box, the L on layer OVERLAP, and
# obstructions over the L on each layer that the block uses. The GDS keeps
# the database's coordinates, so FOREIGN gives the die's corner in them.
def fix(database_path, raw_path, lef_path):
    # odb exists only under openroad -python, while the planting below runs
    # in plain Python.
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None:
        fail(f"cannot read {database_path}")
    block = database.getChip().getBlock()
    units = Units(block.getDbUnitsPerMicron())
    outline = simplify([(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    outline = [(x - left, y - bottom) for x, y in outline]
    width = right - left
    height = top - bottom
    print(f"die {units.to_microns(width)} x {units.to_microns(height)} um from ({units.to_microns(left)}, "
          f"{units.to_microns(bottom)}), {len(outline)} vertices, {polygon_area(outline) / units.per_micron ** 2:.0f} um2")

    def shift(words, line):
        numbers = [units.to_database(word) for word in words]
        if len(numbers) % 2:
            fail(f"odd coordinate count in '{line.strip()}'")
        moved = [value - (left if index % 2 == 0 else bottom) for index, value in enumerate(numbers)]
        for x, y in zip(moved[0::2], moved[1::2]):
            if not (0 <= x <= width and 0 <= y <= height):
                fail(f"'{line.strip()}' lies outside the die")
        return moved

    with open(raw_path) as handle:
        lines = handle.read().splitlines()

    output = []
    state = "header"
    macro = None
    obstructions = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        keyword = words[0] if words else ""
        if state == "header":
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{raw_path} holds more than one macro")
                macro = words[1]
                if macro != block.getName():
                    fail(f"{raw_path} holds {macro}, the database {block.getName()}")
                output.append(line)
                output.append("  CLASS BLOCK ;")
                output.append("  ORIGIN 0 0 ;")
                output.append(f"  FOREIGN {macro} {units.to_microns(left)} {units.to_microns(bottom)} ;")
                output.append(f"  SIZE {units.to_microns(width)} BY {units.to_microns(height)} ;")
                state = "macro"
            else:
                output.append(line)
        elif state == "macro":
            if keyword in ("FOREIGN", "SIZE", "ORIGIN"):
                continue
            if keyword == "CLASS":
                if words[1] != "BLOCK":
                    fail(f"{macro} is of class {words[1]}")
                continue
            if keyword == "PIN":
                state = "pin"
                output.append(line)
            elif keyword == "OBS":
                state = "obstruction"
            elif keyword == "END" and words[1] == macro:
                write_obstructions(output, outline, obstructions, units)
                output.append(line)
                state = "footer"
            else:
                fail(f"unexpected line in {macro}: '{line.strip()}'")
        elif state == "pin":
            if keyword in ("RECT", "POLYGON"):
                moved = shift(words[1:-1], line)
                indent = line[:len(line) - len(line.lstrip())]
                output.append(f"{indent}{keyword} {' '.join(units.to_microns(value) for value in moved)} ;")
            elif keyword in ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "END"):
                output.append(line)
                if keyword == "END" and len(words) > 1:
                    state = "macro"
            else:
                fail(f"unexpected line in a pin of {macro}: '{line.strip()}'")
        elif state == "obstruction":
            if keyword == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif keyword == "RECT":
                numbers = [units.to_database(word) for word in words[1:5]]
                obstructions[layer].append((numbers[0] - left, numbers[1] - bottom, numbers[2] - left, numbers[3] - bottom))
            elif keyword == "END":
                state = "macro"
            else:
                fail(f"unexpected line in the obstructions of {macro}: '{line.strip()}'")
        else:
            output.append(line)
    if state != "footer":
        fail(f"{raw_path} ends inside {state}")

    with open(lef_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"wrote {lef_path}")


def write_obstructions(output, outline, obstructions, units):
    used = []
    for layer, shapes in obstructions.items():
        inside = sum(area_inside(shape, outline) for shape in shapes)
        if inside > 0:
            used.append(layer)
        else:
            print(f"layer {layer}: {len(shapes)} obstruction(s), none inside the L, left out")
    if not used:
        fail("the abstract has no obstruction inside the L")
    print(f"obstructions over the L on {' '.join(used)}")
    output.append("  OBS")
    output.append("    LAYER OVERLAP ;")
    output.append("      POLYGON " + " ".join(f"{units.to_microns(x)} {units.to_microns(y)}" for x, y in outline) + " ;")
    for layer in used:
        output.append(f"    LAYER {layer} ;")
        for rect in rectangles(outline):
            output.append("      RECT " + " ".join(units.to_microns(value) for value in rect) + " ;")
    output.append("  END")


# NOTCH OBSTRUCTION
# A copy of a good LEF with the abstract writer's fault put back: the
# bounding box outside the L is obstructed on every layer of OBS and on
# TopMetal2.
def plant_notch_obstruction(good_path, bad_path):
    with open(good_path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    overlap = re.search(r"LAYER\s+OVERLAP\s*;\s*POLYGON\s+([^;]+);", text)
    if size is None or overlap is None:
        fail(f"{good_path} has no SIZE or no OVERLAP polygon")
    database_units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if database_units is None:
        fail(f"{good_path} has no database units")
    units = Units(int(database_units.group(1)))
    width, height = (units.to_database(value) for value in size.groups())
    values = [units.to_database(value) for value in overlap.group(1).split()]
    outline = list(zip(values[0::2], values[1::2]))
    levels = sorted({y for _, y in outline} | {0, height})
    columns = sorted({x for x, _ in outline} | {0, width})
    notch = []
    for bottom, top in zip(levels, levels[1:]):
        for left, right in zip(columns, columns[1:]):
            if area_inside((left, bottom, right, top), outline) == 0:
                notch.append((left, bottom, right, top))
    if not notch:
        fail(f"the OVERLAP polygon of {good_path} fills its SIZE")
    if "\n  OBS\n" not in text:
        fail(f"{good_path} has no OBS")
    layers = [name for name in re.findall(r"^\s*LAYER\s+(\S+)\s*;", text.split("\n  OBS\n", 1)[-1], re.M) if name != "OVERLAP"]
    if "TopMetal2" not in layers:
        layers.append("TopMetal2")
    planted = []
    for layer in layers:
        planted.append(f"    LAYER {layer} ;")
        for rect in notch:
            planted.append("      RECT " + " ".join(units.to_microns(value) for value in rect) + " ;")
    with open(bad_path, "w") as handle:
        handle.write(text.replace("\n  OBS\n", "\n  OBS\n" + "\n".join(planted) + "\n", 1))
    print(f"wrote {bad_path} with {len(notch)} notch rectangle(s) on {len(layers)} layers")


parser = argparse.ArgumentParser()
parser.add_argument("--plant-notch-obstruction", action="store_true")
parser.add_argument("paths", nargs="+")
arguments = parser.parse_args()
if arguments.plant_notch_obstruction:
    if len(arguments.paths) != 2:
        fail("give a good LEF and the bad LEF to write")
    plant_notch_obstruction(*arguments.paths)
else:
    if len(arguments.paths) != 3:
        fail("give the database, the abstract writer's LEF and the LEF to write")
    fix(*arguments.paths)
