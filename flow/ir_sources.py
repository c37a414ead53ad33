#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

SUPPLIES = ("VDD", "VSS")
LAYER = "M7"


# M7 STRAPS
# Each strap of a supply net is a vertical stripe, written as a centre line
# with a width.
def read_straps(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for net in SUPPLIES:
        match = re.search(r"\n\s*- %s\b(.*?);" % net, special, re.S)
        if not match:
            sys.exit("ir_sources: no special net %s in %s" % (net, def_path))
        straps[net] = []
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % LAYER
        for width, x1, y1, x2, y2 in re.findall(pattern, match.group(1)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps[net].append((int(x1) / units, low / units, high / units, int(width) / units))
        if not straps[net]:
            sys.exit("ir_sources: no %s strap of %s in %s" % (LAYER, net, def_path))
    return straps


# FEED POINTS
# The chip's M8 straps run across ours, VDD and VSS by turns, half the pitch
# apart. A feed point is each crossing of an M8 strap with an M7 strap of the
# same net, where the whole M8 strap lands on ours.
def feed_points(straps, pitch, offset, m8_width):
    points = {}
    for index, net in enumerate(SUPPLIES):
        first = offset + index * pitch / 2.0
        points[net] = []
        for x, low, high, width in sorted(straps[net]):
            y = first
            while y <= high - m8_width / 2.0:
                if y >= low + m8_width / 2.0:
                    points[net].append((round(x, 3), round(y, 3)))
                y += pitch
    return points


def table(points, pitch, offset):
    lines = ["[power.sources]",
             "# Crossings with the chip's M8 straps, from flow/ir_sources.py: %s um pitch for"
             " each supply, first VDD strap at y = %s um" % (pitch, offset)]
    for net in SUPPLIES:
        lines.append("%s = [" % net)
        row = []
        for x, y in points[net]:
            row.append('["%s", %.3f, %.3f]' % (LAYER, x, y))
            if len(row) == 4:
                lines.append("    " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("    " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# The table runs from its header to the next table or section comment.
def replace_table(config_text, new_table):
    lines = config_text.splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.strip() == "[power.sources]"]
    if len(starts) != 1:
        sys.exit("ir_sources: the configuration needs exactly one [power.sources] table to replace")
    end = starts[0] + 1
    while end < len(lines) and not re.match(r"(\[|# [A-Z][A-Z ]*$)", lines[end].rstrip("\n")):
        end += 1
    while end > starts[0] + 1 and lines[end - 1].strip() == "":
        end -= 1
    return "".join(lines[:starts[0]]) + new_table + "".join(lines[end:])


def main():
    parser = argparse.ArgumentParser(description="Feed points of the static IR run where the chip's M8 straps cross ours")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True, help="sign-off configuration that holds the [power.sources] table")
    parser.add_argument("--pitch", type=float, default=21.6, help="M8 strap pitch of each supply, um")
    parser.add_argument("--offset", type=float, default=5.4, help="y of the first VDD strap of M8, um")
    parser.add_argument("--m8-width", type=float, default=1.6, help="width of the chip's M8 straps, um")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--update", action="store_true", help="write the points into the configuration")
    action.add_argument("--check", action="store_true", help="fail unless the configuration holds these points")
    args = parser.parse_args()

    points = feed_points(read_straps(args.def_file), args.pitch, args.offset, args.m8_width)
    for net in SUPPLIES:
        print("ir_sources: %d feed points on %s" % (len(points[net]), net))
        if not points[net]:
            sys.exit("ir_sources: no M8 strap of %s crosses an M7 strap" % net)

    config_text = open(args.toml).read()
    if args.update:
        with open(args.toml, "w") as stream:
            stream.write(replace_table(config_text, table(points, args.pitch, args.offset)))
        print("ir_sources: wrote [power.sources] of %s" % args.toml)
        return 0

    written = tomllib.loads(config_text).get("power", {}).get("sources", {})
    faults = []
    for net in SUPPLIES:
        wanted = [[LAYER, x, y] for x, y in points[net]]
        if written.get(net) != wanted:
            faults.append("%s has %d points in %s, the layout gives %d" % (net, len(written.get(net, [])), args.toml, len(wanted)))
    for fault in faults:
        print("ir_sources: " + fault)
    print("ir_sources: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
