#!/usr/bin/env python3
# GDS merge of the routed layout

import os
import shutil
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py FINAL.def FINAL.gds")
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    build = os.path.dirname(os.path.abspath(gds_path))

    # Copy the platform's technology and layer files into the build folder
    for name in ("sg13g2.lyt", "sg13g2.lyp", "sg13g2.map"):
        shutil.copy(os.path.join(platform, name), os.path.join(build, name))
    technology = db.Technology()
    technology.load(os.path.join(build, "sg13g2.lyt"))

    # Read the DEF with the cells' and macros' abstracts
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"),
        os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    ]
    config.macro_resolution_mode = 1
    config.map_file = os.path.join(build, "sg13g2.map")
    layout = db.Layout()
    print(f"gds: reading {def_path}")
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {layout.cells()} cells")

    # Replace each placed abstract by the cell's own layout
    sources = [
        os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
        os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_1024x32_c2_bm_bist.gds"),
        os.path.join(platform, "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    ]
    # The DEF's own vias stand as cells named VIA_*, which have no abstract.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    placed = {name for name in placed if not name.startswith("VIA_")}
    replaced = set()
    for source in sources:
        library = db.Layout()
        library.read(source)
        for name in sorted(placed - replaced):
            drawn = library.cell(name)
            if drawn is None:
                continue
            cell = layout.cell(name)
            cell.clear()
            cell.copy_tree(drawn)
            replaced.add(name)
        print(f"gds: {os.path.basename(source)} gave {len(replaced)} of {len(placed)} cells")

    # Stop on any placed cell that is still an abstract
    missing = sorted(placed - replaced)
    if missing:
        sys.exit(f"gds: FAIL no layout for {len(missing)} cells, first {missing[:5]}")
    layout.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
