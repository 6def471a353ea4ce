"""GDS merge of the routed layout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The technology file's LEF paths count from the DEF's folder, so the LEF files are given
    # here by full path. Cells come in as empty instances, to be filled from their GDS.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    used = {layout.cell(index).name for index in top.each_child_cell()}

    # Fill the cells from their GDS
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")
    for name in empty:
        print(f"gds: {name} stays a black box")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    # Write
    layout.write(args.output)
    print(f"gds: wrote {args.output} with {len(used)} cell masters under {args.top}")


if __name__ == "__main__":
    main()
