"""Stream the routed top DEF to GDS with the cells' layouts and the slices' own GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    # LEF paths count from the DEF's folder, and a LEF that is not found
    # there is skipped without an error. A block then becomes an empty cell,
    # which lands in the wrong place when it is mirrored. So the LEFs are
    # named by absolute paths.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def copy_pins_to_drawing(layout, cell):
    # The layer map puts pins on datatype 251, which the DRC deck does not
    # read, so they are copied to the drawing datatype.
    copied = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        shapes = cell.shapes(layer_index)
        copied += shapes.size()
        cell.shapes(layout.layer(info.layer, 0)).insert(shapes)
    return copied


class BlockCopy:
    """Copies a block's layout into a cell of the top layout.

    Standard cells are reused from the top by name, so that every copy of a
    cell stays the library's. Other cells keep their names unless the top
    already has one of that name (the router's vias), which then take the
    block's name as a prefix.
    """

    def __init__(self, top_layout, library, block_layout, prefix):
        self.top = top_layout
        self.library = library
        self.block = block_layout
        self.prefix = prefix
        self.layers = db.LayerMapping()
        self.layers.create_full(top_layout, block_layout)
        self.done = {}
        self.renamed = set()

    def library_cell(self, name):
        cell = self.top.cell(name)
        if cell is None:
            cell = self.top.create_cell(name)
            cell.copy_tree(self.library.cell(name))
        return cell.cell_index()

    def target(self, block_index):
        if block_index in self.done:
            return self.done[block_index]
        source = self.block.cell(block_index)
        if self.library.cell(source.name) is not None:
            index = self.library_cell(source.name)
        else:
            name = source.name
            if self.top.cell(name) is not None:
                self.renamed.add(name)
                name = f"{self.prefix}_{name}"
            cell = self.top.create_cell(name)
            index = cell.cell_index()
            self.fill(cell, source)
        self.done[block_index] = index
        return index

    def fill(self, cell, source):
        cell.copy_shapes(source, self.layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.target(instance.cell_index)
            cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="a hardened block and its own GDS, whose top cell is NAME")
    parser.add_argument("--allow-empty", default="^$", metavar="REGEX",
                        help="cells that may have no layout, such as memories that are black boxes")
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.top_cell()
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    blocks = dict(args.block)

    # standard cells
    replaced = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in blocks:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)

    # blocks
    # The LEF view that the DEF brought in is replaced by the block's own
    # layout, whose pins were already copied to the drawing datatype.
    for name, path in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"merge_top_gds: the DEF places no {name}")
        block_layout = db.Layout()
        block_layout.read(path)
        block_top = block_layout.cell(name)
        if block_top is None:
            raise SystemExit(f"merge_top_gds: {path} has no cell {name}")
        if abs(block_layout.dbu - layout.dbu) > 1e-12:
            raise SystemExit(f"merge_top_gds: {path} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
        cell.clear()
        copy = BlockCopy(layout, library, block_layout, name)
        copy.fill(cell, block_top)
        print(f"merge_top_gds: {name} from {path}, {len(copy.done)} cells below it, {len(copy.renamed)} renamed "
              f"({', '.join(sorted(copy.renamed))})", flush=True)

    copied = copy_pins_to_drawing(layout, top)

    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed.match(cell.name))
    if empty:
        raise SystemExit(f"merge_top_gds: cells without a layout: {', '.join(empty[:10])}")

    # no timestamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_top_gds: {len(replaced)} cells from the libraries, {copied} pin shapes copied to datatype 0, "
          f"top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
