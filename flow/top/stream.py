import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so they are replaced
    # by absolute ones; its layer map stays.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream.py: {args.def_file} has no cell {args.top}")

    # The DEF reader draws each cell from its LEF; those drawings go, and the cells'
    # GDS fills them, merged by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the design's own tree is written, so the kit's unused cells stay out
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and cell.name not in args.black_box:
            print(f"stream.py: cell {cell.name} has no layout")
            errors += 1
    # The output may carry a temporary suffix, so the format is named
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.out, save)
    print(f"stream.py: {args.out} written, {output.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
