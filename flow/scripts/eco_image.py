import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw an ECO'd DEF as a small PNG, the ECO's added cells in red")
parser.add_argument("def_file")
parser.add_argument("size_report", help="the ECO size check's report, whose 'added' section names the cells")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--size", type=int, default=600)
arguments = parser.parse_args()

# added cells of the size report
added = set()
section = None
with open(arguments.size_report) as report:
    for line in report:
        heading = re.match(r"^(added|moved|resized in place|removed): \d+$", line)
        if heading:
            section = heading.group(1)
        elif line.startswith("  ") and section == "added":
            added.add(line.split()[0])
if not added:
    raise SystemExit(f"{arguments.size_report}: no added cells")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.def_file, options, False)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# placements of the added cells, read from the DEF's components
units = None
placed = 0
marker = layout.layer(255, 0)
with open(arguments.def_file) as def_file:
    for line in def_file:
        if units is None:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            continue
        found = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        if name not in added:
            continue
        master = layout.cell(found.group(2))
        if master is None:
            raise SystemExit(f"no LEF cell {found.group(2)} for {name}")
        scale = layout.dbu * units
        x, y = int(int(found.group(3)) / scale), int(int(found.group(4)) / scale)
        box = master.bbox()
        top.shapes(marker).insert(db.Box(x, y, x + box.width(), y + box.height()))
        placed += 1
if placed != len(added):
    raise SystemExit(f"{placed} of {len(added)} added cells found in {arguments.def_file}")

# outline, cells, macros and the added cells, each drawn over the ones before
shown = [
    ("OUTLINE", 31, 0, "#404040", 1),
    ("M1.OBS", 12, 3, "#b8d0b8", 0),
    ("M4.OBS", 18, 3, "#6f8fbf", 0),
    ("ECO", 255, 0, "#e00000", 0),
]
view.clear_layers()
for name, number, datatype, color, outline in shown:
    properties = lay.LayerProperties()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if outline else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(arguments.png_file, arguments.size, arguments.size)
print(f"{arguments.png_file}: {placed} added cells drawn")
