"""GDS of a routed level: its DEF, with each cell's layout in place of its
LEF view, in the layer map of the kit's technology file"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(lyt):
    """The DEF reader's layer map from the technology file"""
    root = ElementTree.parse(lyt).getroot()
    for element in root.iter("layer-map"):
        text = element.text or ""
        if text.startswith("layer_map(") and text != "layer_map()":
            entries = text[len("layer_map("):-1]
            return [entry.strip("'") for entry in entries.split("';'")]
    raise SystemExit(f"{lyt}: no layer map for LEF and DEF")


def import_cell(layout, library, source, imported):
    """Copies a cell of another layout into the one of its name, with its
    shapes and its instances, whose cells are brought along the same way.
    A cell that already has contents is kept as it is."""
    if source.name in imported:
        return imported[source.name]
    target = layout.cell(source.name)
    if target is None:
        target = layout.create_cell(source.name)
    imported[source.name] = target.cell_index()
    if not target.is_empty():
        return target.cell_index()
    scale = db.ICplxTrans(library.dbu / layout.dbu)
    layers = db.LayerMapping()
    layers.create_full(layout, library)
    for source_layer, target_layer in layers.table().items():
        target.shapes(target_layer).insert(source.shapes(source_layer), scale)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.transform(scale)
        array.cell_index = import_cell(layout, library, library.cell(instance.cell_index), imported)
        target.insert(array)
    return target.cell_index()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    # Layouts of cells and partitions
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    # The GDS keeps the database's unit of 1 nm, which sign-off compares it
    # in; the cells' layouts are drawn at 0.25 nm and are scaled into it.
    unit = 0.001

    # The DEF with every macro as its LEF view
    config = db.LEFDEFReaderConfiguration()
    mapping = db.LayerMap()
    for index, entry in enumerate(layer_map(args.lyt)):
        mapping.map(entry, index)
    config.layer_map = mapping
    config.create_other_layers = False
    # The reader takes LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.dbu = unit
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = unit
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each macro that a file holds gives up its LEF view for the first such
    # layout, with the cells below it matched by name. A cell that an earlier
    # import already met and kept (a via of the DEF that a partition's layout
    # also holds) is left alone: cleared after that, it stayed empty.
    sources = {}
    for library in libraries:
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell))
    imported = {}
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.name in sources and cell.name not in imported:
            cell.clear()
            import_cell(layout, *sources[cell.name], imported)
            replaced += 1
    print(f"gds: {replaced} cells take their layout")

    # The kit has no layout for the SRAMs, so their cells stay empty, as in
    # the stock flow. Their LEF view is no layout: it draws each signal pin
    # on M4 24 nm from the end of a supply stripe, within the deck's 40 nm.
    for cell in layout.each_cell():
        if cell.name in args.empty:
            cell.clear()

    # Every instance must have come from a layout or a LEF view
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()} - set(args.empty))
    if empty:
        print(f"gds: {len(empty)} cells have no shapes: {' '.join(empty[:20])}", file=sys.stderr)
        return 1
    # Without time stamps, the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells, "
          f"{sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
