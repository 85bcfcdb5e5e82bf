"""Stream the routed DEF to GDS with the cells' own layouts, and draw the top's pins as metal too."""

import argparse
import os
import sys

import klayout.db as db

# Pin shapes come out of the DEF on the pin datatype only. Copied to the drawing datatype, they join the wires
# that end on them when a parent layout reads this one.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def reader_options(technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF files relative to the DEF's folder: give them by full path instead.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.tech, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # cells from their own layouts, in place of the LEF abstracts
    used = {layout.cell(index).name for index in top.each_child_cell()}
    drawn = set()
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, cell_options)
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"stream_gds: {len(missing)} cells have no layout, such as {missing[0]}")

    # top-level pins as metal
    copied = 0
    for name, layer in METAL_LAYERS.items():
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        shapes = top.shapes(pins)
        for shape in shapes.each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

    # Library cells that the design does not use are left out.
    save_options = db.SaveLayoutOptions()
    save_options.select_cell(top.cell_index())
    layout.write(args.out, save_options)
    print(f"stream_gds: {args.out}: {sum(1 for _ in top.each_inst())} instances, {copied} pin shapes drawn on metal")


if __name__ == "__main__":
    main()
