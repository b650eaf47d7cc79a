import argparse
import collections
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def def_figures(path):
    """Components by master, and the vias placed in the routing of regular nets."""
    masters = collections.Counter()
    vias = 0
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "NETS":
                # A via follows the point at which it stands: ( x y ) NAME, or ( x y ext ) NAME. A
                # patch of metal (RECT) and a mask number stand there too and are no vias.
                vias += len(re.findall(r"\)\s+(?!\()(?!(?:RECT|MASK|VIRTUAL)\b)([A-Za-z_]\S*)", line))
    return masters, vias


def main():
    options = arguments()

    # LAYER MAP AND CELL VIEWS
    # The LEF files are given with their full paths. The technology's own list names them relative to
    # the folder of the DEF, and a DEF read from elsewhere would lose its signal vias with only a
    # warning.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = options.lef
    config.read_lef_with_def = False
    cell_views = []
    for path in options.gds:
        view = db.Layout()
        view.read(path)
        cell_views.append(view)
    config.macro_layouts = cell_views
    config.macro_resolution_mode = 0
    load.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {options.top}")

    # MACROS WITHOUT LAYOUT
    # The kit ships the memory as an abstract alone, so its cell stays empty and the sign-off tools
    # take it as a black box with the LEF's pins.
    for name in options.abstract:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear_shapes()
            cell.clear_insts()

    # CHECKS
    drawn = {cell.name for view in cell_views for cell in view.each_cell()}
    masters, def_vias = def_figures(options.def_file)
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += 1
    faults = []
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            faults.append(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
        if master not in drawn and master not in options.abstract:
            faults.append(f"{master} has no layout in the cell GDS files")
    via_cells = {name for name in placed if name not in masters}
    gds_vias = sum(placed[name] for name in via_cells)
    if gds_vias < def_vias:
        faults.append(f"{def_vias} vias on the DEF's nets, only {gds_vias} via cells in the GDS")
    layers = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        if shapes:
            layers[f"{info.layer}/{info.datatype}"] = shapes

    # Without time stamps the same inputs give the same file in any checkout.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(options.out, save_options)
    print(f"gds: {sum(masters.values())} components of {len(masters)} masters, "
          f"{def_vias} vias on nets, {gds_vias} via instances, {layout.cells()} cells in the file")
    for name, count in sorted(layers.items(), key=lambda item: [int(part) for part in item[0].split("/")]):
        print(f"gds: layer {name:>7} {count:>9} shapes")
    for fault in faults:
        print(f"gds: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
