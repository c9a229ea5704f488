import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [lef_dir + "asap7_tech_1x_201209.lef"]
    + [lef_dir + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
    + [lef_dir + "fakeram7_2048x39.lef", lef_dir + "fakeram_256x64.lef", os.path.abspath(tile_lef)]
)
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"
routed = "wires" in globals()
if routed:
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(layout, options, True)
cellview = view.active_cellview()
top = cellview.cell
design = cellview.layout()

# UNIT MAP
# Macros are drawn by master, cells by the unit their name starts with. Only
# flops keep a register name, so gates show as other. Vias of the power grid
# come in as unnamed instances and are left out.
macros = [
    ("det_tile", 0xD9D9D9),
    ("fakeram7_2048x39", 0x9C755F),
    ("fakeram_256x64", 0xBAB0AC),
]
units = [
    (("g_tile",), 0x4E79A7),
    (("u_input", "sample_"), 0x76B7B2),
    (("u_buffer",), 0xEDC948),
    (("u_scheduler", "command_", "fetch_"), 0xF28E2B),
    (("u_prior", "prior_"), 0x59A14F),
    (("u_output", "llr_"), 0xE15759),
    (("u_ring", "u_reset", "tile_cfg_", "ring_", "scale", "sector_len", "status_", "commit_"), 0xB07AA1),
]
groups = [((name,), colour) for name, colour in macros]
if not routed:
    groups += units + [(("other",), 0x3A3A3A)]
layers = {}
for index, (prefixes, _) in enumerate(groups):
    layers[prefixes[0]] = design.layer(pya.LayerInfo(1000 + index, 0, prefixes[0]))

for instance in top.each_inst():
    master = design.cell(instance.cell_index).name
    name = str(instance.property("name") or "").lstrip("\\")
    if not name:
        continue
    if master in layers:
        layer = layers[master]
    elif routed:
        continue
    else:
        layer = layers["other"]
        for prefixes, _ in units:
            if name.startswith(prefixes):
                layer = layers[prefixes[0]]
                break
    top.shapes(layer).insert(instance.bbox())

view.clear_layers()
for prefixes, colour in groups:
    info = design.get_info(layers[prefixes[0]])
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour if prefixes[0] not in ("det_tile",) else 0x808080
    properties.dither_pattern = 0
    properties.name = prefixes[0]
    view.insert_layer(view.end_layers(), properties)

# ROUTING LAYERS
# The top's own wires over the macros, lowest layer first so that M7 across
# the tiles stays on top. The power grid is not read.
metals = [("M2", 0x4E79A7), ("M3", 0x59A14F), ("M4", 0xF28E2B), ("M5", 0xE15759), ("M6", 0xB07AA1), ("M7", 0x76B7B2)]
if routed:
    for name, colour in metals:
        for index in design.layer_indexes():
            info = design.get_info(index)
            if info.name == name:
                properties = pya.LayerPropertiesNode()
                properties.source = "%d/%d@1" % (info.layer, info.datatype)
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 0
                properties.name = name
                view.insert_layer(view.end_layers(), properties)

# CLOCK DISTRIBUTION
# The trunk, both H-trees and the taps, drawn over every other layer
if routed:
    trunk = design.layer(pya.LayerInfo(2000, 0, "clock trunk"))
    for name, _ in metals:
        for index in design.layer_indexes():
            if design.get_info(index).name != name:
                continue
            for shape in top.shapes(index).each():
                net = str(shape.property("net") or "")
                if net.startswith(("clktrunk", "clktile", "clkreg")):
                    top.shapes(trunk).insert(shape.bbox().enlarged(int(0.6 / design.dbu), int(0.6 / design.dbu)))
    properties = pya.LayerPropertiesNode()
    properties.source = "2000/0@1"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    properties.name = "clock trunk"
    view.insert_layer(view.end_layers(), properties)

view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(picture, 2000, 1080)
