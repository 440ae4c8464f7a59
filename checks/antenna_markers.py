import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
arguments = parser.parse_args()

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def stop(message):
    print(f"FAIL: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read {arguments.report}: {error}")

# The deck must have run every cumulative metal rule, even with nothing to
# report, or an empty report would pass.
categories = {element.findtext("name") for element in root.iter("category")}
for layer in ["Metal1"] + LAYERS:
    if f"Ant.b_{layer}" not in categories:
        stop(f"the report has no category Ant.b_{layer}")

# MARKERS
# The deck marks a gate once for each layer from the first that breaks the
# limit, so markers are gathered by gate.
items = root.find("items")
if items is None:
    stop("the report has no item list")
gates = {}
others = []
for item in items:
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.find("values")]
    shape = next((value for value in values if value.startswith("polygon: ") or value.startswith("box: ")), None)
    if shape is None:
        stop(f"marker of {category} without a shape: {values}")
    points = [tuple(float(number) for number in pair.split(",")) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    if not points:
        stop(f"unparsed shape in {category}: {shape}")
    corner = (min(x for x, _ in points), min(y for _, y in points))
    match = re.fullmatch(r"Ant\.([be])_(\w+)", category)
    if not match:
        others.append((category, corner))
        continue
    layer = match.group(2)
    ratios = {}
    for value in values:
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    if RATIOS.get(layer) not in ratios:
        stop(f"marker of {category} at {corner} without its ratio {RATIOS.get(layer)}")
    entry = gates.setdefault(corner, {"layer": layer, "ratio": ratios[RATIOS[layer]], "layers": []})
    entry["layers"].append(layer)
    order = ["Metal1"] + LAYERS
    if order.index(layer) < order.index(entry["layer"]):
        entry["layer"] = layer
        entry["ratio"] = ratios[RATIOS[layer]]

for corner, entry in sorted(gates.items()):
    print(f"GATE ({corner[0]:.2f}, {corner[1]:.2f}) ratio {entry['ratio']:.1f} on {entry['layer']}, "
          f"marked on {len(entry['layers'])} layers")
for category, corner in others:
    print(f"MARKER {category} at ({corner[0]:.2f}, {corner[1]:.2f})")

if gates or others:
    print(f"ANTENNA FAIL: {len(gates)} gates over the limit, {len(others)} other markers")
    sys.exit(1)
print(f"ANTENNA PASS: no marker in {len(categories)} rules")
