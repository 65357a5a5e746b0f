#!/usr/bin/env python3
# Routed picture without the supply grid
"""Draw a routed DEF with the signal and clock wires of M2 to M7, each layer in
a colour of its own, and every SRAM outlined. The supply rails and straps
(special nets) and the cells are left out, so that the routing can be judged.
Run with a Python that has the klayout module:

    $PYTHON_EXE scripts/routed_picture.py build/.../6_final.def doc/img/routed.png
"""
import glob
import os
import sys

import klayout.db as db

import layout_picture

LAYERS = [
    ("M2", "#a0a0a0"),
    ("M3", "#e0b040"),
    ("M4", "#3060c0"),
    ("M5", "#30a050"),
    ("M6", "#d08020"),
    ("M7", "#c03030"),
]
COLOURS = dict(LAYERS)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: routed_picture.py ROUTED.def OUT.png")
    def_path, png_path = sys.argv[1:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # technology, cell and SRAM abstracts
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    options.lefdef_config = config

    # read the routed design
    print(f"routed picture: reading {def_path}")
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    # Copy the wires of the top cell and the SRAM outlines into a layout of
    # their own, because the cells would otherwise be drawn as frames.
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell("pimc")
    targets = {}
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name in COLOURS:
            target = layout.layer(len(targets) + 1, 0)
            picture.shapes(target).insert(top.shapes(index))
            targets[name] = target
    if not targets:
        sys.exit("routed picture: no routing layer found in the DEF")
    sram_layer = layout.layer(100, 0)
    srams = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            picture.shapes(sram_layer).insert(instance.bbox())
            srams += 1
    outline_layer = layout.layer(101, 0)
    picture.shapes(outline_layer).insert(top.bbox())

    # draw
    shown = [(targets[name], colour, colour, 0) for name, colour in LAYERS if name in targets]
    shown += [(sram_layer, "#ffffff", "#000000", 1), (outline_layer, "#ffffff", "#000000", 1)]
    layout_picture.save(layout, shown, png_path, 900, 600)
    print(f"routed picture: {len(targets)} routing layers, {srams} SRAMs, wrote {png_path}")


if __name__ == "__main__":
    main()
