import argparse
import sys

import klayout.db as db


# A view of a derivative names its top cell after the level, so the layout
# is read, the top cell renamed, and the stream written again.
def main():
    parser = argparse.ArgumentParser(description="Copies a GDS with its top cell under another name.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True, help="top cell of the source")
    parser.add_argument("--name", required=True, help="name of the top cell in the copy")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        sys.exit("rename_gds: %s has top cells %s, not %s alone" % (args.source, tops, args.cell))
    if layout.cell(args.name) is not None and args.name != args.cell:
        sys.exit("rename_gds: %s already holds a cell %s" % (args.source, args.name))
    layout.cell(args.cell).name = args.name
    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
