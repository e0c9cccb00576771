"""Merge a routed DEF with the cell layouts into one GDS, cells kept as instances."""

import argparse
import fnmatch
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every instantiated cell needs its own drawing, since a missing one would stream as an empty box.
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty()
                   and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # No build time in the library and structure headers, so that the same DEF and cells stream to the same bytes,
    # and a report that names the GDS by its digest stays valid when the layout is rebuilt.
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {top.name}, {len(used)} cells, {top.child_instances()} instances, {args.out}")


if __name__ == "__main__":
    main()
