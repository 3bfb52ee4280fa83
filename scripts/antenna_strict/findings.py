"""Lists the findings of an antenna deck's report, one gate a line:
category, x and y of the gate's lower left corner (um), the first layer at
which the gate breaks its rule and the cumulative ratio there. Gates that a
rule reports at several layers are listed once. Fails on an item it cannot
read."""

import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def main(path):
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        sys.exit(f"findings: no items in {path}")
    gates = {}
    for item in items:
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        shape = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+);", values[0])
        if not shape:
            shape = re.match(r"(?:polygon|box): \(([-0-9.]+),([-0-9.]+)", values[0])
        if not shape:
            sys.exit(f"findings: unread shape {values[0]!r} in {category}")
        x, y = float(shape.group(1)), float(shape.group(2))
        properties = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)$", value)
            if not match:
                sys.exit(f"findings: unread value {value!r} in {category}")
            properties[match.group(1)] = float(match.group(2))
        rule, _, layer = category.partition("_")
        if layer:
            if layer not in LAYERS or SUMS[layer] not in properties:
                sys.exit(f"findings: no ratio for {category}")
            ratio = properties[SUMS[layer]]
        else:
            ratio = float("nan")
        key = (rule, x, y)
        order = LAYERS.index(layer) if layer else -1
        if key not in gates or order < gates[key][0]:
            gates[key] = (order, layer or "-", ratio)
    print("# rule x_um y_um first_layer ratio")
    for (rule, x, y), (_, layer, ratio) in sorted(gates.items()):
        print(f"{rule} {x:.3f} {y:.3f} {layer} {ratio:.2f}")


if __name__ == "__main__":
    main(sys.argv[1])
