"""Stream a routed DEF to GDS with the standard cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    args = parser.parse_args()

    # The technology's own LEF paths count from wherever the DEF lies, so
    # we name the LEFs ourselves.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts
    # Each cell that the DEF made from its LEF view is emptied and filled
    # with the library's layout, so the cells stay instances.
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    replaced = set()
    abstract = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        source = library.cell(cell.name)
        if source is None:
            abstract.add(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)

    # pins
    # The layer map puts block pins on datatype 251, which the DRC deck does
    # not read. We copy them to the drawing datatype so that the metal under
    # each pin is complete.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(layer_index)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)

    # No time stamps, so that the same database streams to the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {len(replaced)} cells from the libraries, "
          f"{len(abstract)} kept as abstracts ({', '.join(sorted(abstract))}), "
          f"{copied} pin shapes copied to datatype 0, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
