#!/usr/bin/env python3
import argparse
import copy
import sys

from layout_files import FLAVORS, LayoutError, base_and_flavor, is_physical, kit_lefs, read_def, read_lefs

SLVT_LIMIT_PCT = 32.0


# COUNT BY FLAVOR
# Every standard cell counts once, whatever its size. Macros and the
# physical-only cells (taps, fill, decaps) are left out.
def count_flavors(design, masters):
    counts = {flavor: 0 for flavor in FLAVORS}
    faults = []
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if master not in masters:
            faults.append("%s has the master %s, which no LEF defines" % (name, master))
            continue
        if masters[master]["class"].startswith("BLOCK") or is_physical(master):
            continue
        if component["status"] == "UNPLACED":
            faults.append("%s is not placed" % name)
        flavor = base_and_flavor(master)[1]
        if flavor is None:
            faults.append("%s has the master %s of no known flavor" % (name, master))
            continue
        counts[flavor] += 1
    return counts, faults


def judge(design, masters, quiet=False):
    counts, faults = count_flavors(design, masters)
    total = sum(counts.values())
    if total == 0:
        faults.append("no standard cell in the layout")
        return faults
    share = 100.0 * counts["SL"] / total
    if share > SLVT_LIMIT_PCT:
        faults.append("SLVT is %.2f%% of the cells, above %.0f%%" % (share, SLVT_LIMIT_PCT))
    if not quiet:
        print("cells %d" % total)
        for flavor, label in FLAVORS.items():
            print("%s_cells %d (%.2f%%)" % (label.lower(), counts[flavor], 100.0 * counts[flavor] / total))
        print("slvt_share_pct %.2f (limit %.0f)" % (share, SLVT_LIMIT_PCT))
    return faults


# BAD INPUTS
def bad_copies(design, masters):
    raised = copy.deepcopy(design)
    logic = [name for name, component in sorted(raised["components"].items())
             if base_and_flavor(component["master"])[1] in ("R", "L") and not is_physical(component["master"])]
    wanted = int(0.33 * (len(logic) + sum(1 for c in raised["components"].values()
                                          if base_and_flavor(c["master"])[1] == "SL")))
    for name in logic[:wanted]:
        base = base_and_flavor(raised["components"][name]["master"])[0]
        raised["components"][name]["master"] = base + "_ASAP7_75t_SL"
    yield "a third of the cells turned SLVT", raised
    unknown = copy.deepcopy(design)
    name = logic[0]
    unknown["components"][name]["master"] = "NAND2x1_OTHER_KIT"
    yield "a cell of a foreign library", unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--self-test", action="store_true", help="also show that bad copies of the layout fail")
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs())
        design = read_def(args.def_file)
    except (LayoutError, OSError) as error:
        print("slvt_share: FAIL, cannot read the layout: %s" % error)
        return 2

    faults = judge(design, masters)
    for fault in faults[:20]:
        print("    " + fault)
    failed = bool(faults)
    if args.self_test:
        for label, bad in bad_copies(design, masters):
            caught = bool(judge(bad, masters, quiet=True))
            print("self-test %s: %s" % (label, "caught" if caught else "NOT CAUGHT"))
            failed = failed or not caught
    print("slvt_share: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
