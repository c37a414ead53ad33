#!/usr/bin/env python3
import argparse
import copy
import sys
from collections import Counter

from layout_files import LayoutError, base_and_flavor, kit_lefs, read_def, read_lefs

KINDS = ("scan input", "before a scan input", "data input", "before a data input", "logic or macro")


# LOADS
# Each net's driver and loads, by pin direction in the cells' LEF.
def connections(design, masters):
    drivers = {}
    loads = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            master = masters.get(design["components"][instance]["master"])
            if master is None:
                raise LayoutError("no LEF view of %s" % design["components"][instance]["master"])
            direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def is_buffer(design, instance):
    return base_and_flavor(design["components"][instance]["master"])[0].startswith(("BUF", "HB"))


def is_scan_flop(design, instance):
    return base_and_flavor(design["components"][instance]["master"])[0].startswith("SDF")


# A hold buffer is sorted by what its output reaches through buffers alone:
# a scan input directly or through a string, a flop's D the same ways, or
# anything else.
def classify(design, masters, prefix):
    drivers, loads = connections(design, masters)
    output_of = {instance: net for (instance, pin), net in drivers.items()}
    kinds = Counter()
    for instance in design["components"]:
        if not instance.startswith(prefix) or not is_buffer(design, instance):
            continue
        net = output_of.get(instance)
        reached = set()
        direct = set()
        queue = [(net, True)] if net else []
        seen = set()
        while queue:
            net, first = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if is_buffer(design, load) and load in output_of:
                    queue.append((output_of[load], False))
                    continue
                target = "scan" if is_scan_flop(design, load) and pin == "SI" else \
                    "data" if pin == "D" and base_and_flavor(design["components"][load]["master"])[0].startswith(("SDF", "DFF")) else "other"
                reached.add(target)
                if first:
                    direct.add(target)
        if "scan" in reached:
            kinds["scan input" if "scan" in direct else "before a scan input"] += 1
        elif "data" in reached:
            kinds["data input" if "data" in direct else "before a data input"] += 1
        else:
            kinds["logic or macro"] += 1
    return kinds


def judge(design, masters, prefix, limit, quiet=False):
    kinds = classify(design, masters, prefix)
    scan = kinds["scan input"] + kinds["before a scan input"]
    if not quiet:
        for kind in KINDS:
            print("hold_buffers %-20s %6d" % (kind.replace(" ", "_"), kinds[kind]))
        print("hold_buffers total                %6d" % sum(kinds.values()))
        print("hold_buffers on_scan              %6d (at most %d)" % (scan, limit))
    if sum(kinds.values()) == 0:
        return ["no buffer named %s* is in the layout" % prefix]
    if scan > limit:
        return ["%d hold buffers drive a scan input or stand before one, over %d" % (scan, limit)]
    return []


# A copy with a string of hold buffers put on every scan input must fail.
def bad_copy(design, masters, prefix, limit):
    bad = copy.deepcopy(design)
    buffer_master = next(name for name in masters if base_and_flavor(name)[0] == "BUFx2")
    count = 0
    for net, members in list(bad["nets"].items()):
        for index, (instance, pin) in enumerate(members):
            if instance != "PIN" and pin == "SI" and is_scan_flop(bad, instance):
                name = "%sself_test_%d" % (prefix, count)
                bad["components"][name] = {"master": buffer_master, "status": "PLACED", "x": 0, "y": 0, "orient": "N"}
                members[index] = (name, "A")
                bad["nets"]["self_test_net_%d" % count] = [(name, "Y"), (instance, pin)]
                count += 1
    return bad, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file, nets=True)
        masters = read_lefs(kit_lefs())
        faults = judge(design, masters, args.prefix, args.limit)
        if args.self_test:
            bad, count = bad_copy(design, masters, args.prefix, args.limit)
            caught = bool(judge(bad, masters, args.prefix, args.limit, quiet=True))
            print("self-test a hold buffer put on each of %d scan inputs: %s" % (count, "caught" if caught else "MISSED"))
            if not caught:
                faults.append("the self-test was not caught")
    except LayoutError as error:
        print("hold_buffers: FAIL (%s)" % error)
        return 1
    for fault in faults:
        print("hold_buffers: %s" % fault)
    print("hold_buffers: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
