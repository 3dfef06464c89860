# Picture of a placed or routed design, cells coloured by unit; run with klayout -b -r, with cells (from
# dump_cells.tcl), png, width and height set by -rd. An optional -rd drc=FILE (the router's DRC report)
# marks each violation with a black cross of 60 um, and -rd paths=FILE (endpoint_trace.tcl's PATHS_OUT)
# draws each traced path as a black line through its cells.

import re

import pya

# Units and their colours; cells outside them (buffers, ties) are grey
UNITS = (
    ("u_contour_intake", "#1f77b4"),
    ("u_tile_intake", "#17becf"),
    ("u_moment", "#2ca02c"),
    (r"g_lane\[0\]", "#d62728"),
    (r"g_lane\[1\]", "#ff9896"),
    (r"g_lane\[2\]", "#843c39"),
    (r"g_lane\[3\]", "#e7ba52"),
    ("u_recip", "#ff7f0e"),
    ("u_sequencer", "#9467bd"),
    ("u_exchange", "#393b79"),
    ("u_sampler|u_matcher", "#8c564b"),
    ("u_formatter", "#e377c2"),
    ("u_apb_regs|u_config_sync", "#bcbd22"),
    ("macro", "#404040"),
    ("other", "#c0c0c0"),
)
# Marker layer first, so that it is drawn above the cells
UNITS = (("marker", "#000000"),) + UNITS

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(UNITS)}

for line in open(cells):
    fields = line.split()
    if fields[0] == "die":
        die = pya.Box(*map(int, fields[1:]))
        continue
    name = "other"
    for pattern, _ in UNITS:
        if re.match(pattern, fields[0]):
            name = pattern
            break
    top.shapes(layers[name]).insert(pya.Box(*map(int, fields[1:])))
top.shapes(layers["other"]).insert(pya.Box(die.left, die.bottom, die.left, die.bottom))

# Router violations as crosses, from lines "bbox = (x0, y0) - (x1, y1) on Layer ..." in um
markers = 0
if "drc" in globals() and drc:
    for line in open(drc):
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if not found:
            continue
        x0, y0, x1, y1 = (float(value) * 1000 for value in found.groups())
        x, y, arm = int((x0 + x1) / 2), int((y0 + y1) / 2), 30000
        top.shapes(layers["marker"]).insert(pya.Box(x - arm, y - arm // 5, x + arm, y + arm // 5))
        top.shapes(layers["marker"]).insert(pya.Box(x - arm // 5, y - arm, x + arm // 5, y + arm))
        markers += 1
    print(f"{markers} router violations marked")

# Worst paths as lines through their cells, from lines "path ENDPOINT x y x y ..." in database units
if "paths" in globals() and paths:
    drawn = 0
    for line in open(paths):
        fields = line.split()
        if not fields or fields[0] != "path":
            continue
        coordinates = list(map(int, fields[2:]))
        points = [pya.Point(coordinates[i], coordinates[i + 1]) for i in range(0, len(coordinates) - 1, 2)]
        if len(points) > 1:
            top.shapes(layers["marker"]).insert(pya.Path(points, 6000))
            drawn += 1
    print(f"{drawn} paths drawn")

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, colour in UNITS:
    props = pya.LayerPropertiesNode()
    props.source = f"{list(layers).index(name)}/0"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die.left / 1000.0, die.bottom / 1000.0, die.right / 1000.0, die.top / 1000.0))
view.max_hier()
view.save_image(png, int(width), int(height))
