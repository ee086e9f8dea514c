import os
import re

import pya

WINDOWS = [  # um in the DEF: xmin, ymin, xmax, ymax
    ("state", 90.0, 80.0, 500.0, 200.0),
    ("bank0", 370.0, 560.0, 780.0, 680.0),
    ("outbuf1", 1620.0, 1050.0, 2030.0, 1170.0),
]
PANEL_GAP = 20.0
HALO = 10.0
BAND = 10.0

# fill colour by class
COLOURS = {
    "macro": 0x606060,
    "band": 0x000000,
    "hold": 0xE02020,
    "buffer": 0xF0A000,
    "tie": 0x2060E0,
    "flop": 0x20A040,
    "logic": 0xC8C8C8,
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def components(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        yield name, master, float(x) / units, float(y) / units, orient


def cell_class(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if name.startswith("hold"):
        return "hold"
    if "tie" in master:
        return "tie"
    if re.match(r"sg13g2_s?df", master):
        return "flop"
    if re.match(r"sg13g2_(buf|dlygate)", master) and not re.match(r"(clk|clock)", name):
        return "buffer"
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_antenna"):
        return None
    return "logic"


flow_home = os.environ["FLOW_HOME"]
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
sizes = lef_sizes([os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] +
                  [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PIN_BANDS")
layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS)}

panel_height = max(window[4] - window[2] for window in WINDOWS)
panel_width = max(window[3] - window[1] for window in WINDOWS)
for column, def_path in enumerate([before, after]):
    cells = list(components(def_path))
    for row, (label, xmin, ymin, xmax, ymax) in enumerate(WINDOWS):
        dx = column * (panel_width + PANEL_GAP) - xmin
        dy = -row * (panel_height + PANEL_GAP) - ymin
        window = pya.DBox(xmin, ymin, xmax, ymax)
        for name, master, x, y, orient in cells:
            kind = cell_class(name, master)
            if kind is None or master not in sizes:
                continue
            width, height = sizes[master]
            box = pya.DBox(x, y, x + width, y + height) & window
            if box.empty() or box.width() == 0 or box.height() == 0:
                continue
            top.shapes(layers[kind]).insert(box.moved(dx, dy))
            if kind == "macro":
                edge = y + height if orient in ("FS", "MX") else y
                away = 1 if orient in ("FS", "MX") else -1
                near = edge + away * HALO
                far = near + away * BAND
                band = pya.DBox(x, min(near, far), x + width, max(near, far)) & window
                if not band.empty():
                    top.shapes(layers["band"]).insert(band.moved(dx, dy))
        frame = pya.DBox(xmin, ymin, xmax, ymax).moved(dx, dy)
        top.shapes(layers["logic"]).insert(pya.DPath([frame.p1, pya.DPoint(frame.right, frame.bottom),
                                                      frame.p2, pya.DPoint(frame.left, frame.top),
                                                      frame.p1], 0.5))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for name, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(name)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "band" else 0
    if name == "band":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = 0x000000
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(5.0, 5.0))
view.save_image(picture, 1600, int(1600 * top.dbbox().height() / top.dbbox().width()))
