#!/usr/bin/env python3
# Placement picture by unit
"""Draw a placed DEF with every standard cell coloured by its unit and every
SRAM outlined and named. Run with a Python that has the klayout module:

    $PYTHON_EXE scripts/placement_picture.py build/.../3_place.def doc/img/placed.png
"""
import glob
import os
import re
import sys

import klayout.db as db

import layout_picture

UNITS = [
    ("g_scan", "scanner lane", "#1f77b4"),
    ("u_rx", "receive path", "#d62728"),
    ("u_update", "update lane", "#2ca02c"),
    ("u_select", "selector", "#9467bd"),
    ("u_datapath.u_coef", "coefficient file", "#8c564b"),
    ("u_datapath.u_hist", "history", "#e377c2"),
    ("u_datapath.u_gather", "gather", "#bcbd22"),
    ("u_datapath.u_kgen", "kernel generator", "#17becf"),
    ("u_datapath.g_mac", "MAC lanes", "#ff7f0e"),
    ("u_ahb", "register file", "#7f7f7f"),
    ("u_cfg", "configuration", "#393b79"),
    ("u_seq", "sequencer", "#000000"),
]
SRAM_NAMES = {
    "u_datapath.u_hist.g_macro[0]": "H0",
    "u_datapath.u_hist.g_macro[1]": "H1",
    "u_datapath.u_hist.g_macro[2]": "H2",
    "u_datapath.u_hist.g_macro[3]": "H3",
    "u_select.g_park[0]": "P0",
    "u_select.g_park[1]": "P1",
    "u_select.g_park[2]": "P2",
    "u_select.g_park[3]": "P3",
    "u_select.u_score": "S",
}


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py PLACED.def OUT.png")
    def_path, png_path = sys.argv[1:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    sizes = cell_sizes(platform)

    # read the components
    print(f"placement picture: reading {def_path}")
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

    # one layer a unit, one for the SRAMs, one for the outline
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("pimc")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    sram_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)
    top.shapes(outline_layer).insert(db.Box(*die))

    counts = [0] * len(UNITS)
    for match in pattern.finditer(components):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        if master not in sizes:
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            label = next((short for prefix, short in SRAM_NAMES.items() if name.startswith(prefix)), master)
            top.shapes(sram_layer).insert(box)
            top.shapes(label_layer).insert(db.Text(label, db.Trans(box.center())))
            continue
        unit = unit_of(name)
        if unit is not None:
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
    for (prefix, label, _), count in zip(UNITS, counts):
        print(f"placement picture: {label} ({prefix}) {count} cells")

    # draw
    shown = [(layer_index, colour, colour, 0) for (_, _, colour), layer_index in zip(UNITS, unit_layers)]
    shown += [(sram_layer, "#ffffff", "#000000", 1), (outline_layer, "#ffffff", "#000000", 1),
              (label_layer, "#000000", "#000000", 0)]
    layout_picture.save(layout, shown, png_path, 1500, 1000,
                        [("text-font", "0"), ("default-text-size", "10")])
    print(f"placement picture: wrote {png_path}")


if __name__ == "__main__":
    main()
