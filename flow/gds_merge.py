#!/usr/bin/env python3
"""GDS merge of the routed DEF with the kit's cell layouts."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="masters that have no layout and keep their LEF view")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and the LEF files given here by
    # absolute path, so the reader never looks beside the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    print(f"gds_merge: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Empty every placed master's LEF view, macros without a layout aside
    known = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()} & known
    abstract = {name for name in used if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.abstract)}
    for name in sorted(used - abstract):
        layout.cell(name).clear()
    for name in sorted(abstract):
        print(f"gds_merge: {name} keeps its LEF view (no layout in the kit)")

    # Read the cell layouts into the same layout, where each one fills the
    # master of its name
    for path in args.gds:
        print(f"gds_merge: reading {path}", flush=True)
        layout.read(path)

    # Refuse a master that is still empty
    missing = [name for name in sorted(used - abstract) if layout.cell(name).bbox().empty()]
    for name in missing:
        print(f"gds_merge: ERROR no layout for {name}")
    if missing:
        sys.exit(1)

    # Keep only the top and what it calls
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())

    layout.write(args.gds_out)
    print(f"gds_merge: wrote {args.gds_out} with {len(used - abstract)} cell layouts")


if __name__ == "__main__":
    main()
