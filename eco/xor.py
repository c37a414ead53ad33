#!/usr/bin/env python3
import argparse
import multiprocessing
import sys
from collections import Counter

import klayout.db as db

# LAYERS BELOW M1
# Every layer and purpose of the ASAP7 GDS map under M1, as (name, layer,
# datatype). The threshold-voltage and implant layers belong to the cells'
# base layers too.
BASE_LAYERS = [
    ("well", 1, 0), ("well pin", 1, 251),
    ("fin", 2, 0),
    ("P_SUB pin", 3, 251),
    ("Gate", 7, 0), ("Gate label", 7, 2), ("Gate net", 7, 3), ("Gate pin", 7, 251),
    ("Dummy", 8, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0), ("LIG label", 16, 2), ("LIG net", 16, 3), ("LIG blockage", 16, 4), ("LIG pin", 16, 251),
    ("LISD", 17, 0), ("LISD label", 17, 2), ("LISD net", 17, 3), ("LISD blockage", 17, 4), ("LISD pin", 17, 251),
    ("V0", 18, 0), ("V0 blockage", 18, 4), ("V0 pin", 18, 251), ("V0 label", 29, 0),
    ("SDT", 88, 0), ("SDT blockage", 88, 4),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMVT", 110, 0),
    ("SRAMDRC", 99, 0),
]

# Cell outlines, the die, and the notch's placement blockage, which the GDS
# merge writes to 31/0 because the map has no layer for it. None of them may
# change either.
PLACEMENT_LAYERS = [
    ("BOUNDARY", 100, 0),
    ("die area", 235, 0),
    ("placement blockage", 31, 0),
]

# M1 and above, and the text layer, which a metal change may alter
METAL_NUMBERS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
OTHER_LAYERS = {(101, 0), (235, 5)}

MOVE_STEP_UM = 0.001                  # the manufacturing grid


class CompareError(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError("%s has %d top cells, wanted one" % (path, len(tops)))
    return layout


def unknown_layers(layout):
    known = {(layer, datatype) for _, layer, datatype in BASE_LAYERS + PLACEMENT_LAYERS} | OTHER_LAYERS
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known and info.layer not in METAL_NUMBERS:
            found.append("%d/%d" % (info.layer, info.datatype))
    return found


def flat_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cells()[0].begin_shapes_rec(index))


def flat_texts(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return Counter()
    texts = db.Texts(layout.top_cells()[0].begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# COMPARISON
# Both layouts are flattened layer by layer. The count of a layer is the
# number of polygons in the XOR of its merged shapes, and of texts found in
# one layout alone. Layers are shared out over forked workers, which see both
# layouts without reading them again.
PAIR = None


def compare_layer(entry):
    name, layer, datatype = entry
    region_a = flat_region(PAIR[0], layer, datatype)
    region_b = flat_region(PAIR[1], layer, datatype)
    texts_a = flat_texts(PAIR[0], layer, datatype)
    texts_b = flat_texts(PAIR[1], layer, datatype)
    differences = (region_a ^ region_b).count() + sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return (name, layer, datatype, region_a.count() + sum(texts_a.values()), region_b.count() + sum(texts_b.values()),
            differences)


def compare(first, second, jobs):
    global PAIR
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CompareError("database units differ: %g against %g um" % (first.dbu, second.dbu))
    for layout in (first, second):
        unknown = unknown_layers(layout)
        if unknown:
            raise CompareError("layers outside the ASAP7 map: %s" % ", ".join(unknown))
    PAIR = (first, second)
    layers = BASE_LAYERS + PLACEMENT_LAYERS
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            rows = pool.map(compare_layer, layers, chunksize=1)
    else:
        rows = [compare_layer(entry) for entry in layers]
    if sum(row[3] for row in rows) == 0 or sum(row[4] for row in rows) == 0:
        raise CompareError("no shape below M1 in one of the layouts")
    return rows


def print_rows(rows):
    print("%-20s %8s %10s %10s %11s" % ("layer", "gds", "A shapes", "B shapes", "differences"))
    for name, layer, datatype, count_a, count_b, differences in rows:
        print("%-20s %8s %10d %10d %11d" % (name, "%d/%d" % (layer, datatype), count_a, count_b, differences))


# BAD INPUT
# A copy of the second layout with one standard cell moved by one grid step
def moved_copy(path):
    layout = read_layout(path)
    top = layout.top_cells()[0]
    fin = layout.find_layer(2, 0)
    step = int(round(MOVE_STEP_UM / layout.dbu))
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if fin is not None and not cell.bbox_per_layer(fin).empty():
            instance.transform(db.Trans(db.Vector(step, 0)))
            return layout, cell.name
    raise CompareError("no cell with fins in %s to move" % path)


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer below M1")
    parser.add_argument("first", metavar="A_GDS")
    parser.add_argument("second", metavar="B_GDS")
    parser.add_argument("--self-test", action="store_true", help="also show that a copy of B with one cell moved fails")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes")
    args = parser.parse_args()

    try:
        first = read_layout(args.first)
        rows = compare(first, read_layout(args.second), args.jobs)
    except CompareError as error:
        print("xor: FAIL, cannot compare: %s" % error)
        return 2
    print_rows(rows)
    failed = any(row[5] for row in rows)

    if args.self_test:
        try:
            moved, name = moved_copy(args.second)
            bad_rows = compare(first, moved, args.jobs)
        except CompareError as error:
            print("xor: FAIL, cannot run the self-test: %s" % error)
            return 2
        caught = [row for row in bad_rows if row[5]]
        print("self-test one %s moved by %.3f um: %s" % (name, MOVE_STEP_UM, "caught on %s" % ", ".join(
            "%s (%d)" % (row[0], row[5]) for row in caught) if caught else "NOT CAUGHT"))
        failed = failed or not caught
    print("xor: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
