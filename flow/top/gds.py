# ===========================================================================
# gds.py : stream the top's final DEF with tile and cell layouts
# ===========================================================================

import glob
import os
import sys

import klayout.db as db


def split_joined_paths(cell):
    count = 0
    for layer in cell.layout().layer_indexes():
        shapes = cell.shapes(layer)
        joined = [shape for shape in shapes.each(db.Shapes.SPaths) if shape.path.num_points() > 2]
        for shape in joined:
            path = shape.path
            points = list(path.each_point())
            half = path.width // 2
            for index in range(len(points) - 1):
                begin = path.bgn_ext if index == 0 else half
                end = path.end_ext if index == len(points) - 2 else half
                shapes.insert(db.Path(points[index:index + 2], path.width, begin, end), shape.prop_id)
            shapes.erase(shape)
            count += 1
    return count


def main():
    if len(sys.argv) != 4:
        print("usage: gds.py FINAL_DEF TILE_GDS OUTPUT_GDS")
        return 2
    def_file, tile_gds, gds_file = sys.argv[1:]
    # KLayout finds relative LEF and layout paths from the DEF's folder, and
    # skips a layout that it cannot find there without an error
    tile_gds = os.path.abspath(tile_gds)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # LEF paths in full, since the technology file's count from its folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_folder = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "SL", "R")
    ] + [os.path.join(lef_folder, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")] + [
        os.path.join(os.path.dirname(tile_gds), "icp_tile.lef")]
    config.macro_layout_files = sorted(
        glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + [tile_gds]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != "icp_top":
        print("gds: no single icp_top cell in %s" % def_file)
        return 1

    # KLayout joins a routed path whose first or last segment is shorter
    # than half the wire width (the router's stubs on the scan flops' M2
    # pins), and the joined path loses the half-width extension that the
    # database gives each inner point. Such paths are split back into
    # two-point paths, as the reader does with every other path.
    joined = split_joined_paths(top)
    if joined:
        print("gds: split %d joined routing paths" % joined)

    tile = layout.cell("icp_tile")
    if tile is None or tile.is_empty() or tile.bbox().empty():
        print("gds: the tile's layout was not merged")
        return 1

    # Every placed standard cell must have drawn geometry from the kit
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not cell.name.startswith("fakeram")]
    if empty:
        print("gds: %d cells without layout, first %s" % (len(empty), empty[0]))
        return 1

    # No time stamps, so the same database gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print("gds: wrote %s with %d cells" % (gds_file, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
