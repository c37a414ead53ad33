#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from layout_files import LayoutError, base_and_flavor, is_physical, read_netlist_cells

MODEL_GLOB = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
MACROS = ("fakeram7_64x28", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description="Run-time cell models for a netlist of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = sorted(glob.glob(os.path.join(flow_home, MODEL_GLOB)))
    if not paths:
        print("cell_models: FAIL, no cell models under %s" % os.path.join(flow_home, MODEL_GLOB))
        return 1
    text = ""
    for path in paths:
        with open(path) as stream:
            text += stream.read() + "\n"
    modelled = set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, re.M))
    try:
        masters = {cell["master"] for cell in read_netlist_cells(args.netlist).values()}
    except LayoutError as error:
        print("cell_models: FAIL, %s" % error)
        return 1

    # FLAVORS
    # The kit ships models of its RVT cells only. LVT and SLVT cells have the
    # same functions, so they get the RVT models under their own names.
    pieces = [re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text) for flavor in ("R", "L", "SL")]

    # PHYSICAL CELLS
    missing = []
    for master in sorted(masters):
        base, flavor = base_and_flavor(master)
        if master in MACROS:
            continue
        if flavor is not None and is_physical(base):
            pieces.append("module %s;\nendmodule\n" % master)
        elif flavor is None or base not in modelled:
            missing.append(master)
    if missing:
        print("cell_models: FAIL, no model for %d cells of %s: %s" % (len(missing), args.netlist, ", ".join(missing[:10])))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(pieces))
    print("cell_models: %d cell types of %s, models in %s" % (len(masters), args.netlist, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
