# ===========================================================================
# gds.py : stream the final DEF to GDS with the cells' layouts
# ===========================================================================

import glob
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds.py FINAL_DEF OUTPUT_GDS")
        return 2
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # The kit's layer map; LEF paths are given here in full, since the
    # technology file's paths count from its own folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_folder = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")
    ] + [os.path.join(lef_folder, "fakeram_256x64.lef")]
    config.macro_layout_files = sorted(
        glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != "icp_tile":
        print("gds: no icp_tile cell in %s" % def_file)
        return 1

    # Every placed standard cell must have drawn geometry from the kit
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not cell.name.startswith("fakeram")]
    if empty:
        print("gds: %d cells without layout, first %s" % (len(empty), empty[0]))
        return 1

    # No time stamps, so the same database gives the same file: with them,
    # a GDS written again from the same database (its rule goes by file
    # dates) was a file that no tile sign-off run had judged, and the top's
    # check of levels failed on it (runs/top_closure.rst, section 22)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print("gds: wrote %s with %d cells" % (gds_file, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
