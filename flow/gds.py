import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams the final DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="gulbene_ctd")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()
    platform = Path(args.platform)

    # LEF AND LAYER MAP
    # The platform's technology file gives the layer map and the reader's
    # settings. Its LEF paths count from the folder of the DEF, so the LEFs are
    # named here in full: a DEF read without the technology LEF loses its vias
    # with only a warning.
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    macro_lefs = [platform / "lef" / f"{name}.lef" for name in ("fakeram7_256x32", "fakeram7_64x28")]
    cell_gds = sorted(platform.glob("gds/asap7sc7p5t_28_*_220121a.gds"))
    technology = db.Technology.create_technology("gulbene_asap7")
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path) for path in [tech_lef, *cell_lefs, *macro_lefs]]
    config.paths_relative_to_cwd = True
    # A placement region of the DEF is no mask, but the reader draws it on a
    # layer of its own, which no deck knows.
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELLS
    # The DEF brings each cell as its LEF abstract. The abstracts are emptied
    # and the kit's layouts merged in by name. The SRAMs have no layout in the
    # kit and stay empty, as black boxes.
    cells = lef_macros(cell_lefs)
    macros = lef_macros(macro_lefs)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & (cells | macros):
        layout.cell(name).clear()
    for path in cell_gds:
        layout.read(str(path))
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())

    missing = sorted(name for name in used & cells if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

    # Every port needs its label on its pin for the connection trace.
    ports = int(re.search(r"^PINS\s+(\d+)", Path(args.def_file).read_text(), re.M).group(1))
    labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
    if labels < ports:
        sys.exit(f"gds: {labels} labels for {ports} ports")

    layout.write(args.out)
    print(f"gds: {args.out} with {len(used & cells)} cell masters, {len(used & macros)} empty macro masters")


if __name__ == "__main__":
    main()
