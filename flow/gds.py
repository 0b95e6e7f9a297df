#!/usr/bin/env python3
"""CFR GDS stream"""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import flow_settings  # noqa: E402


def fail(message):
    print(f"gds: FAIL, {message}")
    sys.exit(1)


def masters_of(def_path):
    """Master names of the placed instances, with their counts."""
    counts = {}
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/cfr")
    platform_dir = os.environ.get("PLATFORM_DIR", "")
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(build_dir, "9_final.def"))
    parser.add_argument("--out", default=os.path.join(build_dir, "9_final.gds"))
    parser.add_argument("--platform", default=platform_dir)
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--gds", nargs="*", help="cell layouts; default every GDS file of the platform")
    parser.add_argument("--allow-empty", help="pattern of the masters that may have no layout (default: the macro "
                        "masters of the settings)")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    # Find the inputs
    # The platform's SRAMs and register files come as LEF views alone, so the part's macro masters may stay empty.
    if args.allow_empty is not None:
        allowed = re.compile(args.allow_empty)
    else:
        try:
            macro_masters = flow_settings.read(args.settings, ("macro_masters",))["macro_masters"]
        except flow_settings.SettingsError as error:
            fail(str(error))
        allowed = re.compile("|".join(re.escape(master) for master in macro_masters))
    if not args.platform or not os.path.isdir(args.platform):
        fail("no platform folder: set PLATFORM_DIR or give --platform")
    if not os.path.isfile(args.def_path):
        fail(f"{args.def_path} does not exist")
    lef_dir = os.path.join(args.platform, "lef")
    gds_dir = os.path.join(args.platform, "gds")
    gds_files = args.gds if args.gds is not None else sorted(
        os.path.join(gds_dir, name) for name in os.listdir(gds_dir) if name.endswith(".gds"))
    masters = masters_of(args.def_path)
    print(f"gds: {sum(masters.values())} instances of {len(masters)} masters in {args.def_path}")

    # Pick the LEF files that define the masters: the cell library of each threshold voltage, and each macro's own
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for flavour in sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(\w+)$", master))}):
        lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for master in sorted(masters):
        if os.path.isfile(os.path.join(lef_dir, f"{master}.lef")):
            lef_files.append(os.path.join(lef_dir, f"{master}.lef"))
    for path in lef_files + gds_files:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # Read the DEF with the platform's layer map and absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a DEF read without it loses its vias.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF holds no cell {args.top}")
    print(f"gds: read the DEF with {len(lef_files)} LEF files")

    # Put each pin label on the DEF's 0.001 um grid
    # The reader labels a pin at the centre of its shape, which falls half a step off the grid where the shape's
    # length is odd, as on the packed part's VSS stripes, which reach an M8 strap that ends 0.48 um above the core.
    step = round(0.001 / layout.dbu)
    moved = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            shift = db.Vector(-(text.x % step), -(text.y % step))
            if shift != db.Vector(0, 0):
                shape.transform(db.Trans(shift))
                moved += 1
    print(f"gds: {moved} pin labels moved onto the 0.001 um grid")

    # Empty the cells of the masters, so that their GDS gives their layout, and merge the cell GDS
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in gds_files:
        layout.read(path)
        print(f"gds: merged {path}")

    # Check that every master has a layout, and that every instance is placed as a cell
    empty = [name for name in masters if layout.cell(name) is None or
             layout.cell(name).bbox().empty() and not allowed.fullmatch(name)]
    if empty:
        fail(f"{len(empty)} masters have no layout, such as {', '.join(sorted(empty)[:5])}")
    black_boxes = sorted(name for name in masters if layout.cell(name).bbox().empty())
    placed = sum(1 for _ in top.each_inst())
    vias = sum(1 for instance in top.each_inst() if instance.cell.name not in masters)
    if placed - vias != sum(masters.values()):
        fail(f"the top holds {placed - vias} cell instances, the DEF {sum(masters.values())}")
    print(f"gds: {placed - vias} cells placed, {len(black_boxes)} masters without layout: {', '.join(black_boxes)}")

    # Write the top and what it holds
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
