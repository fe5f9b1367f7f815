#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py : routed DEF merged with the kit's cell and SRAM layouts
# -----------------------------------------------------------------------------
# Run with $PYTHON_EXE, which holds the klayout module.

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = (os.environ.get("FLOW_MACROS", "").split()
          or ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"])


def kit_view(kind, name):
    """The platform's copy of a view where it has one, else the kit's, as the
    layout stages take them."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for folder in (os.path.join(platform, kind), os.path.join(kit, "sg13g2_stdcell", kind),
                   os.path.join(kit, "sg13g2_sram", kind)):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    sys.exit(f"gds: no view {kind}/{name} in the platform or the kit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--image-width", type=int, default=900)
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # -------------------------------------------------------------------------
    # DEF with the cells' own layouts
    # -------------------------------------------------------------------------
    # The LEF files are named with full paths, because a technology file would
    # look them up beside the DEF and drop every via without an error.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [kit_view("lef", "sg13g2_tech.lef"), kit_view("lef", "sg13g2_stdcell.lef")] + \
        [kit_view("lef", f"{macro}.lef") for macro in MACROS]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [kit_view("gds", "sg13g2_stdcell.gds")] + \
        [kit_view("gds", f"{macro}.gds") for macro in MACROS]
    config.produce_net_names = True
    config.produce_inst_names = True
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Every instantiated cell must have come with a layout.
    text = open(arguments.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    empty = sorted(master for master in masters
                   if layout.cell(master) is None or layout.cell(master).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {empty[0]}")

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    layout.write(arguments.gds, writer)
    print(f"gds: {arguments.gds} with {len(masters)} cell masters under {top.name}")

    # -------------------------------------------------------------------------
    # Picture
    # -------------------------------------------------------------------------
    # The cells are drawn as boxes and the top-metal grid is left out, so
    # that the SRAMs, rows and signal routes show at a small size.
    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    layers = view.begin_layers()
    while not layers.at_end():
        if layers.current().name.startswith("Top"):
            properties = layers.current().dup()
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = top.bbox()
    height = round(arguments.image_width * box.height() / box.width())
    view.save_image_with_options(arguments.image, arguments.image_width, height, 0, 0, 0, db.DBox(), False)
    print(f"gds: {arguments.image}, {arguments.image_width} x {height} pixels")


if __name__ == "__main__":
    main()
