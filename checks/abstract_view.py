#!/usr/bin/env python3
import argparse
import copy
import re
import sys

from layout_files import LayoutError, read_def

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHIP_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
SUPPLY_LAYER = "M7"
TOLERANCE = 0.0015


# LEF ABSTRACT
# Only the statements that the abstract writer and the flow's rewrite produce
# are read. Anything else inside the macro is an unread line and stops the
# check, so a polygon or a new statement can't pass unseen.
def read_abstract(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^MACRO %s\s*\n(.*?)^END %s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        raise LayoutError("%s has no macro %s" % (path, name))
    abstract = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(match.group(1).split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if line.startswith("SIZE "):
            abstract["size"] = (float(words[1]), float(words[3]))
        elif line.startswith(("FOREIGN ", "CLASS ", "ORIGIN ", "SYMMETRY ", "SITE ")):
            continue
        elif line.startswith("PIN "):
            layer = None
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
        elif pin is not None and line.startswith("END ") and words[1] in abstract["pins"]:
            pin = None
        elif pin is not None and line.startswith("DIRECTION "):
            pin["direction"] = words[1]
        elif pin is not None and line.startswith("USE "):
            pin["use"] = words[1]
        elif line == "PORT" or line == "END" and pin is not None:
            continue
        elif line == "OBS":
            layer = None
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif line.startswith("LAYER "):
            layer = words[1]
            if in_obs:
                abstract["obstructions"].setdefault(layer, [])
        elif line.startswith("RECT ") and layer is not None:
            rect = tuple(float(value) for value in words[1:5])
            if len(words) != 5:
                raise LayoutError("%s: unread rectangle in macro line %d: %s" % (path, number, line))
            if in_obs:
                abstract["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise LayoutError("%s: rectangle outside a pin or OBS in macro line %d" % (path, number))
        else:
            raise LayoutError("%s: unread line in macro line %d: %s" % (path, number, line))
    if abstract["size"] is None:
        raise LayoutError("%s: macro %s has no SIZE" % (path, name))
    return abstract


def read_liberty_area(path):
    with open(path) as stream:
        areas = re.findall(r"^\s*area\s*:\s*([0-9.]+)\s*;", stream.read(), re.M)
    if len(areas) != 1:
        raise LayoutError("%s holds %d area attributes, not one" % (path, len(areas)))
    return float(areas[0])


# OUTLINE GEOMETRY
def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def inside_polygon(x, y, points):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def rect_inside(rect, points):
    # A rectilinear outline holds a rectangle when it holds the rectangle's
    # corners pulled in slightly and no outline vertex lies strictly inside it.
    x1, y1, x2, y2 = rect
    corners = [(x1 + TOLERANCE, y1 + TOLERANCE), (x2 - TOLERANCE, y1 + TOLERANCE),
               (x2 - TOLERANCE, y2 - TOLERANCE), (x1 + TOLERANCE, y2 - TOLERANCE)]
    if not all(inside_polygon(x, y, points) for x, y in corners):
        return False
    return not any(x1 + TOLERANCE < x < x2 - TOLERANCE and y1 + TOLERANCE < y < y2 - TOLERANCE for x, y in points)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def covers_outline(rects, points):
    # Rectangles inside the outline, not overlapping one another, with the
    # outline's area between them, cover the outline exactly.
    if not all(rect_inside(rect, points) for rect in rects):
        return False
    if any(overlap(a, b) for index, a in enumerate(rects) for b in rects[index + 1:]):
        return False
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
    return abs(area - polygon_area(points)) < 0.01


# RULES
def judge(abstract, design, liberty_areas):
    faults = []
    outline = design["die"]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if abs(abstract["size"][0] - width) > TOLERANCE or abs(abstract["size"][1] - height) > TOLERANCE:
        faults.append("SIZE %g BY %g is not the die's bounding rectangle %g BY %g" % (abstract["size"] + (width, height)))

    obstructions = abstract["obstructions"]
    if "OVERLAP" not in obstructions:
        faults.append("no OVERLAP obstruction gives the footprint")
    elif not covers_outline(obstructions["OVERLAP"], outline):
        faults.append("the OVERLAP obstruction is not the die outline")
    for layer in SIGNAL_LAYERS:
        if layer not in obstructions:
            faults.append("%s, which the block routes on, has no obstruction" % layer)
        elif not covers_outline(obstructions[layer], outline):
            faults.append("the %s obstruction does not cover the outline alone" % layer)
    for layer, rects in sorted(obstructions.items()):
        if layer in CHIP_LAYERS:
            faults.append("%s is obstructed, but it belongs to the chip" % layer)
        for rect in rects:
            if not rect_inside(rect, outline):
                faults.append("a %s obstruction %s leaves the outline" % (layer, rect))
                break

    lef_pins = {name for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    def_pins = set(design["pins"]) - {"VDD", "VSS"}
    for name in sorted(def_pins - lef_pins)[:10]:
        faults.append("pin %s of the layout is missing from the abstract" % name)
    for name in sorted(lef_pins - def_pins)[:10]:
        faults.append("pin %s of the abstract is not in the layout" % name)
    for name, pin in sorted(abstract["pins"].items()):
        if not pin["shapes"]:
            faults.append("pin %s has no shape" % name)
        for layer, rect in pin["shapes"]:
            if not rect_inside(rect, outline):
                faults.append("pin %s has a shape outside the outline" % name)
                break
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(supply)
        if pin is None or pin["use"] != use:
            faults.append("no %s pin of use %s" % (supply, use))
        elif {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append("%s is not on %s alone" % (supply, SUPPLY_LAYER))

    footprint = polygon_area(outline)
    for path, area in sorted(liberty_areas.items()):
        if abs(area - footprint) > 0.01:
            faults.append("%s gives an area of %.3f um2, not the footprint's %.3f um2" % (path, area, footprint))
    return faults


# BAD INPUTS
def bad_copies(abstract, design, liberty_areas):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    boxed = copy.deepcopy(abstract)
    boxed["obstructions"] = {layer: [box] for layer in boxed["obstructions"]}
    yield "the bounding rectangle obstructed on every layer", boxed, liberty_areas
    chip = copy.deepcopy(abstract)
    chip["obstructions"]["M8"] = list(chip["obstructions"]["M1"])
    yield "an M8 obstruction", chip, liberty_areas
    bare = copy.deepcopy(abstract)
    bare["obstructions"].pop("OVERLAP", None)
    yield "no OVERLAP footprint", bare, liberty_areas
    missing = copy.deepcopy(abstract)
    missing["pins"].pop(sorted(name for name in missing["pins"] if name not in ("VDD", "VSS"))[0])
    yield "a signal pin left out", missing, liberty_areas
    boxed_area = {path: (box[2] - box[0]) * (box[3] - box[1]) for path in liberty_areas}
    yield "the Liberty area of the bounding rectangle", abstract, boxed_area


def main():
    parser = argparse.ArgumentParser(description="hand-off abstract and timing views against the layout's outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="gulbene_ctd")
    parser.add_argument("--self-test", action="store_true", help="also show that bad copies of the views fail")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        abstract = read_abstract(args.lef, args.top)
        liberty_areas = {path: read_liberty_area(path) for path in args.liberty}
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print("abstract_view: FAIL, cannot read the views: %s" % error)
        return 2

    print("outline %d vertices, footprint %.2f um2, SIZE %g BY %g" % (
        len(design["die"]), polygon_area(design["die"]), abstract["size"][0], abstract["size"][1]))
    print("obstructed layers: %s" % " ".join(sorted(abstract["obstructions"])))
    faults = judge(abstract, design, liberty_areas)
    for fault in faults[:20]:
        print("    " + fault)
    failed = bool(faults)
    if args.self_test:
        for label, bad, areas in bad_copies(abstract, design, liberty_areas):
            caught = bool(judge(bad, design, areas))
            print("self-test %s: %s" % (label, "caught" if caught else "NOT CAUGHT"))
            failed = failed or not caught
    print("abstract_view: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
