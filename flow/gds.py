"""GDS of a routed level: its DEF, with each cell's layout in place of its
LEF view, in the layer map of the kit's technology file"""

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # Names of the cells that have a layout, and the finest unit among them
    names = set()
    unit = 0.001
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
        unit = min(unit, library.dbu)

    # The DEF with every macro as its LEF view
    config = db.LEFDEFReaderConfiguration()
    mapping = db.LayerMap()
    for index, entry in enumerate(layer_map(args.lyt)):
        mapping.map(entry, index)
    config.layer_map = mapping
    config.create_other_layers = False
    config.lef_files = args.lef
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

    # Cells with a layout lose their LEF view and take the layout, read into
    # the same cells by name. The SRAMs have none and keep their LEF view.
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in names:
            cell.clear()
            replaced += 1
    for path in args.gds:
        layout.read(path)
    print(f"gds: {replaced} cells take their layout")

    # Library cells that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every instance must have come from a layout or a LEF view
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        print(f"gds: {len(empty)} cells have no shapes: {' '.join(empty[:20])}", file=sys.stderr)
        return 1
    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells, "
          f"{sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
