#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

MACROS = ("fakeram7_128x64", "fakeregfile_128x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="ebe")
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    # Layer map and reader settings of the platform
    # The technology's own LEF path is relative to where the flow runs, so every LEF is given in full here.
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(platform / "lef/asap7_tech_1x_201209.lef")] + \
        [str(platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [str(platform / f"lef/{macro}.lef") for macro in MACROS]

    # Read the routed DEF, with every cell as an instance
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}")

    # Empty the cells that the LEF drew, so that the kit's layouts replace them
    # The macros have no layout in the kit and keep only their outline, as black boxes. Vias stay as read.
    libraries = [str(platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    drawn = set()
    for library in libraries:
        kit = db.Layout()
        kit.read(library)
        drawn |= {cell.name for cell in kit.each_cell()}
    outline = layout.find_layer(db.LayerInfo(235, 0))
    masters = [cell for cell in layout.each_cell() if cell.name in drawn or cell.name in MACROS]
    for cell in masters:
        for layer in layout.layer_indexes():
            if layer != outline or cell.name not in MACROS:
                cell.shapes(layer).clear()

    # Merge the cells' layouts from the kit
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for library in libraries:
        layout.read(library, merge)

    # Every cell that the DEF places must now have a layout, the macros aside
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted(name for name in placed if name not in drawn and name not in MACROS
                     and not name.startswith("VIA"))
    if missing:
        sys.exit(f"stream: {len(missing)} placed cells without a layout in the kit, such as {missing[0]}")

    # Keep the design's own tree, without the kit's unused cells
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"stream: top cells {tops}, expected {args.top} alone")

    layout.write(args.gds)
    print(f"stream: wrote {args.gds}, {len(used) - 1} cells under {args.top}")


if __name__ == "__main__":
    main()
