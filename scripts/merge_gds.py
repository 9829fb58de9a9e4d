# GDS merge

import os
import sys
import time

import klayout.db as db

platform = os.environ.get(
    "PLATFORM_DIR",
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
flavours = ("L", "R", "SL")
macros = ("fakeram_256x64", "fakeram_256x128")


def platform_path(*parts):
    return os.path.join(platform, *parts)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DEF GDS")
    def_file, gds_file = sys.argv[1:]
    start = time.time()

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(platform_path("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Give every LEF by its full path, because the technology's paths count
    # from the folder of the DEF and would drop the vias unseen.
    config.lef_files = [platform_path("lef", "asap7_tech_1x_201209.lef")] \
        + [platform_path("lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours] \
        + [platform_path("lef", f"{macro}.lef") for macro in macros]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Take the standard cells from the kit's GDS, as cells placed by instance.
    # The SRAMs have no GDS and keep their LEF view.
    config.macro_layout_files = [platform_path("gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
                                 for flavour in flavours]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    print(f"reading {def_file}", flush=True)
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"read {top.name} in {time.time() - start:.0f} s", flush=True)

    # Check that every placed cell has a layout
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    print(f"{len(placed)} cells placed, {top.child_instances()} instances")
    missing = [name for name in empty if name not in macros]
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing[:20])}")

    # Write the layout without timestamps, so that two builds give the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)
    box = top.dbbox()
    print(f"wrote {gds_file}: {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
