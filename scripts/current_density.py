#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "current_density")
# The specification's limit is 70% of a derated figure that is 60% of the
# LEF's, at 1.25 times the workload's power. The current tables hold the
# workload's own power, so each figure is scaled before it is judged.
DERATING = 0.70 * 0.60
SCALE = 1.25
TAP_RADIUS = 100.0                # um, "near" a tap
TAP_REACH = 10.0                  # um, the tap layer's nodes that a source feeds
TAP_BALANCE = 0.01                # the nets' tap totals agree this closely
BUCKET = 20.0                     # um, spatial index cell
EPSILON = 1e-4                    # um
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class Failed(Exception):
    pass


def read_settings(path, names):
    script = "source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % (
        path, " ".join(names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failed(f"settings unreadable: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# TECHNOLOGY LEF

def read_tech_lef(path):
    layers, order = {}, []
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
                layers[layer] = {"type": None, "density": None, "level": None}
                order.append(layer)
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and len(words) >= 3:
                layers[layer]["density"] = float(words[2])
    level = 0
    for name in order:
        if layers[name]["type"] in ("ROUTING", "CUT"):
            layers[name]["level"] = level
            level += 1
    return layers


def read_macro_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                macros[macro]["pins"][pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return macros


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, nets):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failed(f"{path} has no UNITS")
    dbu = float(units.group(1))
    design = {"dbu": dbu, "vias": {}, "components": {}, "pins": {}, "nets": {}}

    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "VIARULE" in words:
            value = lambda key, count: [int(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            enclosure = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offset = value("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            array = (-width / 2 + origin[0], -height / 2 + origin[1], width / 2 + origin[0], height / 2 + origin[1])
            rects = [(cut, *array),
                     (bottom, array[0] - enclosure[0] + offset[0], array[1] - enclosure[1] + offset[1],
                      array[2] + enclosure[0] + offset[0], array[3] + enclosure[1] + offset[1]),
                     (top, array[0] - enclosure[2] + offset[2], array[1] - enclosure[3] + offset[3],
                      array[2] + enclosure[2] + offset[2], array[3] + enclosure[3] + offset[3])]
            design["vias"][name] = {"rects": [(r[0], *(v / dbu for v in r[1:])) for r in rects],
                                    "cuts": rows * columns, "cut": cut, "cut_box": tuple(v / dbu for v in array)}
        else:
            rects = [(layer, *(int(v) / dbu for v in coords)) for layer, *coords in
                     re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            design["vias"][name] = {"rects": rects}

    for statement in section(text, "COMPONENTS").split(";"):
        place = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if place:
            design["components"][place.group(1)] = (place.group(2), int(place.group(3)) / dbu,
                                                    int(place.group(4)) / dbu, place.group(5))

    for statement in section(text, "PINS").split(";"):
        head = re.search(r"^\s*- (\S+) \+ NET (\S+)", statement)
        if not head or head.group(2) not in nets:
            continue
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)
            if orient != "N":
                raise Failed(f"pin {head.group(1)} is turned {orient}; only N is read")
            for layer, *coords in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                llx, lly, urx, ury = (int(v) / dbu for v in coords)
                design["pins"].setdefault(head.group(2), []).append((layer, x + llx, y + lly, x + urx, y + ury))

    for statement in section(text, "SPECIALNETS").split(";"):
        head = re.search(r"^\s*- (\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = {"global_pins": re.findall(r"\( \* (\S+) \)", statement), "wires": [], "vias": []}
        for layer, width, body in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)((?:(?!\bNEW\b).)*)", statement, re.S):
            half = int(width) / dbu / 2
            body = re.sub(r"\+ SHAPE \S+|\+ MASK \d+|\+ STYLE \d+", "", body)
            tokens = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\S+)", body)
            last = None
            for x_text, y_text, word in tokens:
                if word:
                    if word in design["vias"] and last:
                        net["vias"].append((word, *last))
                    continue
                x = last[0] if x_text == "*" else int(x_text) / dbu
                y = last[1] if y_text == "*" else int(y_text) / dbu
                if last and half > 0:
                    if last[1] == y:
                        net["wires"].append((layer, min(last[0], x), y - half, max(last[0], x), y + half))
                    elif last[0] == x:
                        net["wires"].append((layer, x - half, min(last[1], y), x + half, max(last[1], y)))
                last = (x, y)
        for layer, *coords in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            net["wires"].append((layer, *(int(v) / dbu for v in coords)))
        design["nets"][head.group(1)] = net
    return design


def transform(rect, x, y, orient, size):
    layer, llx, lly, urx, ury = rect
    width, height = size
    if orient == "N":
        box = (llx, lly, urx, ury)
    elif orient == "FS":
        box = (llx, height - ury, urx, height - lly)
    elif orient == "S":
        box = (width - urx, height - ury, width - llx, height - lly)
    elif orient == "FN":
        box = (width - urx, lly, width - llx, ury)
    else:
        raise Failed(f"orientation {orient} is not read")
    return (layer, x + box[0], y + box[1], x + box[2], y + box[3])


# GEOMETRY INDEX
# Every shape is (llx, lly, urx, ury, owner, kind). Kind "wire" is the grid's
# own metal from the DEF, "pad" a via's landing and "pin" a cell's or SRAM's
# supply pin, whose owner names the instance.

class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, box, item):
        for i in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for j in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                self.buckets.setdefault((key, i, j), []).append(item)

    def near(self, key, x, y):
        return self.buckets.get((key, int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), [])


def build_net(design, net_name, macros):
    net = design["nets"].get(net_name)
    if net is None:
        raise Failed(f"the DEF has no special net {net_name}")
    shapes, vias = Index(), Index()
    count = 0
    for rect in net["wires"] + design["pins"].get(net_name, []):
        shapes.add(rect[0], rect[1:], (*rect[1:], None, "wire"))
        count += 1
    for name, x, y in net["vias"]:
        definition = design["vias"][name]
        pads = {}
        for layer, llx, lly, urx, ury in definition["rects"]:
            box = (x + llx, y + lly, x + urx, y + ury)
            shapes.add(layer, box, (*box, None, "pad"))
            pads[layer] = box
        if "cut" in definition:
            box = definition["cut_box"]
            vias.add(definition["cut"], (x + box[0] - 1, y + box[1] - 1, x + box[2] + 1, y + box[3] + 1),
                     (x, y, name, definition["cuts"], pads))
    for component, (master, x, y, orient) in design["components"].items():
        if master not in macros:
            continue
        for pin in net["global_pins"]:
            for rect in macros[master]["pins"].get(pin, []):
                placed = transform(rect, x, y, orient, macros[master]["size"])
                shapes.add(placed[0], placed[1:], (*placed[1:], f"{component} ({master})", "pin"))
    if count == 0:
        raise Failed(f"{net_name} has no wires in the DEF")
    return shapes, vias


def inside(shape, x, y):
    return shape[0] - EPSILON <= x <= shape[2] + EPSILON and shape[1] - EPSILON <= y <= shape[3] + EPSILON


def crossing_width(shapes, layer, x, y, along_x, kinds):
    """Width of the merged metal of the given kinds across a current that runs
    along x (or along y) through the point, and the instance whose pin that
    metal is, if it is one alone."""
    spans = []
    for llx, lly, urx, ury, owner, kind in shapes.near(layer, x, y):
        if kind not in kinds:
            continue
        if llx - EPSILON <= x <= urx + EPSILON if along_x else lly - EPSILON <= y <= ury + EPSILON:
            spans.append(((lly, ury) if along_x else (llx, urx), owner))
    centre = y if along_x else x
    if not any(start - EPSILON <= centre <= end + EPSILON for (start, end), _owner in spans):
        return None, None
    low, high = centre, centre
    owners = set()
    changed = True
    while changed:
        changed = False
        for (start, end), owner in spans:
            if start <= high + EPSILON and end >= low - EPSILON:
                owners.add(owner)
                if start < low or end > high:
                    low, high = min(low, start), max(high, end)
                    changed = True
    return high - low, (owners.pop() if len(owners) == 1 else None)


def wire_width(shapes, layer, x, y):
    """Width of the grid's own wires at a point, across the wire that holds it."""
    best = None
    for shape in shapes.near(layer, x, y):
        if shape[5] != "wire" or not inside(shape, x, y):
            continue
        along_x = shape[2] - shape[0] >= shape[3] - shape[1]
        width, _owner = crossing_width(shapes, layer, x, y, along_x, ("wire",))
        if width and (best is None or width < best):
            best = width
    return best


def segment_width(shapes, layer, x0, y0, x1, y1):
    """Width that a segment's current is judged against, and the pin that
    holds it if it lies on no grid wire.

    The solver cuts a rail and the cell pins over it into strips, puts its
    nodes at the middle of the strip edges, and joins all pin shapes of one
    cell through a terminal node that the table leaves out. Rail current
    therefore shows up in segments that run slantwise through the pins
    beside the rail. A segment that touches a grid wire is rail or strap
    current and is judged against that wire alone, because a pin is a dead
    end that carries only its own cell's current."""
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    widths = [width for width in (wire_width(shapes, layer, x, y) for x, y in (middle, (x0, y0), (x1, y1)))
              if width]
    if widths:
        return min(widths), None
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    return crossing_width(shapes, layer, *middle, along_x, ("wire", "pad", "pin"))


# CURRENT TABLE

def read_currents(path):
    if not os.path.exists(path):
        raise Failed(f"no current table at {path}")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Failed(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except ValueError as error:
                raise Failed(f"{path}:{number}: unreadable line ({error}): {','.join(row)}")
    if not rows:
        raise Failed(f"{path} holds no segments")
    return rows


def cut_between(layers, bottom, top):
    levels = {info["level"]: name for name, info in layers.items() if info["level"] is not None}
    low, high = sorted((layers[bottom]["level"], layers[top]["level"]))
    if high - low != 2 or layers[levels[low + 1]]["type"] != "CUT":
        return None
    return levels[low + 1]


def judged_layers(layers, top_layer):
    """Metal1 up to the tap layer, with the cut layers between them."""
    bottom = next(name for name in sorted(layers, key=lambda name: layers[name]["level"] or 0)
                  if layers[name]["type"] == "ROUTING")
    return [name for name in sorted(layers, key=lambda name: layers[name]["level"] or 0)
            if layers[name]["level"] is not None
            and layers[bottom]["level"] <= layers[name]["level"] <= layers[top_layer]["level"]]


def figure(layers, layer, value, x, y, place):
    limit = DERATING * layers[layer]["density"]
    return {"share": value * SCALE / limit, "layer": layer, "value": value, "x": x, "y": y, "place": place}


def judge_net(rows, shapes, vias, layers):
    """Every segment and via array as a figure, and the segments that lie on
    no metal of the DEF."""
    results, unplaced = [], []
    through = {}
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        milliamps = abs(amps) * 1e3
        if layer0 == layer1:
            if layers.get(layer0, {}).get("density") is None:
                raise Failed(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
            width, owner = segment_width(shapes, layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                unplaced.append(f"{layer0} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                continue
            place = f"{width:.2f} um wide" + (f" in the pin of {owner}" if owner else "")
            results.append(figure(layers, layer0, milliamps / width, (x0 + x1) / 2, (y0 + y1) / 2, place))
            continue
        cut = cut_between(layers, layer0, layer1)
        if cut is None:
            unplaced.append(f"{layer0} to {layer1} at ({x0:g}, {y0:g})")
            continue
        found = None
        for x, y, name, cuts, pads in vias.near(cut, x0, y0) + vias.near(cut, x1, y1):
            distance = math.hypot(x - x0, y - y0)
            if found is None or distance < found[0]:
                found = (distance, x, y, cuts, pads)
        if found is None:
            unplaced.append(f"{cut} at ({x0:g}, {y0:g})")
            continue
        entry = through.setdefault((cut, found[1], found[2]), [0.0, found[3], found[4]])
        entry[0] += milliamps

    # A via array can be split into several nodes, so its rows are summed and
    # the sum is shared evenly between its cuts.
    for (cut, x, y), (milliamps, cuts, pads) in through.items():
        if layers[cut]["density"] is None:
            raise Failed(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        results.append(figure(layers, cut, milliamps / cuts, x, y, f"an array of {cuts} cuts"))

    # A metal layer that the grid holds only as landing pads inside the via
    # stacks has no segment of its own: its bound is the whole current of a
    # via run along the pad's short side.
    metals = {result["layer"] for result in results if layers[result["layer"]]["type"] == "ROUTING"}
    for (cut, x, y), (milliamps, cuts, pads) in through.items():
        for layer, (llx, lly, urx, ury) in pads.items():
            if layer in metals or layers[layer]["type"] != "ROUTING":
                continue
            short = min(urx - llx, ury - lly)
            results.append(figure(layers, layer, milliamps / short, x, y,
                                  f"a bound from {milliamps:.3f} mA through a {short:.2f} um pad of a {cut} "
                                  f"array, as the table has no segment on the layer"))
    return results, unplaced


def tap_currents(rows, layer, x, y):
    """Current that leaves the tap layer's nodes within reach of the point."""
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        near0 = layer0 == layer and math.hypot(x0 - x, y0 - y) <= TAP_REACH
        near1 = layer1 == layer and math.hypot(x1 - x, y1 - y) <= TAP_REACH
        if near0 != near1:
            total += abs(amps) * 1e3
    return total


def read_taps(path, nets):
    if not os.path.exists(path):
        raise Failed(f"no tap list at {path}")
    taps = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                net, layer, x, y = words
                x, y = float(x), float(y)
            except ValueError:
                raise Failed(f"{path}:{number}: not 'NET LAYER X Y': {line.strip()}")
            if net in nets:
                taps.setdefault(net, []).append((layer, x, y))
    named = {}
    for net, points in taps.items():
        xs = sorted(p[1] for p in points)
        ys = sorted(p[2] for p in points)
        for layer, x, y in points:
            if len(points) == 5 and abs(x - (xs[0] + xs[-1]) / 2) < (xs[-1] - xs[0]) / 4 \
                    and abs(y - (ys[0] + ys[-1]) / 2) < (ys[-1] - ys[0]) / 4:
                name = "centre"
            else:
                name = ("north" if y > (ys[0] + ys[-1]) / 2 else "south") + "-" + \
                       ("east" if x > (xs[0] + xs[-1]) / 2 else "west")
            named.setdefault(net, []).append((name, layer, x, y))
    return named


# REPORT

def describe(layers, result):
    layer = result["layer"]
    unit = "mA a cut" if layers[layer]["type"] == "CUT" else "mA/um"
    limit = DERATING * layers[layer]["density"]
    return (f"{result['value']:.3f} {unit} at the workload's power, {result['value'] * SCALE:.3f} at "
            f"{SCALE:g} times against {limit:.3f} (70% of 60% of {layers[layer]['density']:g}), "
            f"{100 * result['share']:.0f}% of the limit, at ({result['x']:.2f}, {result['y']:.2f}), {result['place']}")


def load(args):
    settings = read_settings(args.settings, ["tech_lef", "cell_lef", "sram_dir", "macro_masters"])
    layers = read_tech_lef(args.tech_lef or settings["tech_lef"])
    # The solver counts the cells' and SRAMs' own supply pins as wires too.
    macros = read_macro_lef(settings["cell_lef"])
    for master in settings["macro_masters"].split():
        macros.update(read_macro_lef(os.path.join(settings["sram_dir"], "lef", master + ".lef")))
    return layers, macros


def run(args):
    layers, macros = load(args)
    nets = args.nets
    design = read_def(args.def_path, nets)
    taps = read_taps(args.taps, nets)
    failures = checks = 0
    totals = {}

    def verdict(passed, text):
        nonlocal failures, checks
        checks += 1
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    for net in nets:
        rows = read_currents(os.path.join(args.ir_dir, f"{net}.current.csv"))
        shapes, vias = build_net(design, net, macros)
        results, unplaced = judge_net(rows, shapes, vias, layers)
        verdict(not unplaced, f"{net}: {len(rows) - len(unplaced)} of {len(rows)} segments lie on wires, pins and "
                f"vias of the DEF" + (", first outside " + "; ".join(unplaced[:3]) if unplaced else ""))
        if net not in taps:
            raise Failed(f"{args.taps} lists no tap of {net}")

        # WORST OF EACH LAYER
        worst = {}
        for result in results:
            if result["layer"] not in worst or result["share"] > worst[result["layer"]]["share"]:
                worst[result["layer"]] = result
        drawn = {key for key, _column, _row in list(shapes.buckets) + list(vias.buckets)}
        for layer in judged_layers(layers, taps[net][0][1]):
            if layer not in drawn:
                print(f"NOTE {net} {layer}: the DEF has no metal or cut of the net on this layer")
                continue
            if layer not in worst:
                verdict(False, f"{net} {layer}: the DEF has metal of the net on this layer, but the table "
                        f"has no segment, via or pad there")
                continue
            verdict(worst[layer]["share"] <= 1, f"{net} {layer}: {describe(layers, worst[layer])}")

        # TAPS
        totals[net] = 0.0
        for name, layer, tx, ty in taps[net]:
            milliamps = tap_currents(rows, layer, tx, ty)
            totals[net] += milliamps
            verdict(milliamps > 0, f"{net} tap {name} ({tx:.2f}, {ty:.2f}) feeds {milliamps:.3f} mA, "
                    f"{milliamps * SCALE:.3f} at {SCALE:g} times")
            near = [result for result in results if math.hypot(result["x"] - tx, result["y"] - ty) <= TAP_RADIUS]
            if not near:
                verdict(False, f"{net} tap {name}: no segment within {TAP_RADIUS:g} um")
                continue
            result = max(near, key=lambda result: result["share"])
            verdict(result["share"] <= 1, f"{net} tap {name}, worst within {TAP_RADIUS:g} um: "
                    f"{result['layer']} {describe(layers, result)}")

    # Every net feeds the same cells, so the nets' taps must carry the same
    # current in all. A tap that the reading misses shows up here.
    if len(totals) < 2:
        verdict(False, "taps: the tap currents of one net alone can't be cross-checked")
    else:
        largest, smallest = max(totals.values()), min(totals.values())
        apart = (largest - smallest) / largest if largest > 0 else 1.0
        verdict(apart <= TAP_BALANCE, "taps: " + ", ".join(f"{net} {total:.3f} mA" for net, total in totals.items())
                + f" in all, {100 * apart:.2f}% apart (at most {100 * TAP_BALANCE:g}%)")
    return failures, checks


# PICTURE
# Draws the table's segments and the nodes that it leaves unbalanced over the
# cells, rails and pins of one net in a window.

def imbalances(rows, layer, window):
    """Current that each node of the window passes on through connections
    that the table leaves out (the largest branch less all the others)."""
    branches = {}
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        for node in ((layer0, x0, y0), (layer1, x1, y1)):
            if node[0] == layer and window[0] <= node[1] <= window[2] and window[1] <= node[2] <= window[3]:
                branches.setdefault(node, []).append(abs(amps) * 1e6)
    return {node: max(values) - (sum(values) - max(values)) for node, values in branches.items()}


def picture(args):
    import klayout.db as db
    import klayout.lay as lay

    layers, macros = load(args)
    net = args.picture_net
    window = args.window
    design = read_def(args.def_path, [net])
    rows = read_currents(os.path.join(args.ir_dir, f"{net}.current.csv"))
    shapes, _vias = build_net(design, net, macros)
    layer = args.picture_layer
    frame = db.DBox(*window)

    # Rails and pins are far longer than tall, so the picture is drawn three
    # times taller than it is.
    stretch = 3.0

    def point(x, y):
        return db.DPoint(x, frame.bottom + (y - frame.bottom) * stretch)

    def box(llx, lly, urx, ury):
        clipped = db.DBox(llx, lly, urx, ury) & frame
        return None if clipped.empty() else db.DBox(point(clipped.left, clipped.bottom), point(clipped.right, clipped.top))

    def text(string, x, y):
        return db.DText(string, db.DTrans(point(x, y) - db.DPoint(0, 0)))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("area")
    outline, wire, pin, pad, segment, hidden, label = (layout.layer(number, 0) for number in range(1, 8))

    # CELLS AND METAL
    for name, (master, x, y, orient) in design["components"].items():
        if master not in macros or not macros[master]["size"]:
            continue
        width, height = macros[master]["size"]
        cell = box(x, y, x + width, y + height)
        if cell is None:
            continue
        top.shapes(outline).insert(cell)
        if not master.startswith("sg13g2_fill") and frame.left <= x + width / 2 <= frame.right:
            text_y = frame.top - 0.15 if y + height / 2 > frame.center().y else frame.bottom + 0.05
            top.shapes(label).insert(text(name.replace("\\", ""), max(x, frame.left) + 0.1, text_y))
    seen = set()
    for (key, _column, _row), items in shapes.buckets.items():
        if key != layer:
            continue
        for item in items:
            shape = box(*item[:4])
            if id(item) in seen or shape is None:
                continue
            seen.add(id(item))
            top.shapes({"wire": wire, "pin": pin, "pad": pad}[item[5]]).insert(shape)

    # TABLE
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        microamps = abs(amps) * 1e6
        if layer0 != layer or microamps < 0.5 or not (frame.contains(db.DPoint(x0, y0))
                                                      and frame.contains(db.DPoint(x1, y1))):
            continue
        width = 0.02 + 0.03 * math.log10(1 + microamps)
        if layer1 != layer:
            top.shapes(segment).insert(db.DBox(point(x0, y0) - db.DVector(0.1, 0.1), point(x0, y0) + db.DVector(0.1, 0.1)))
            if microamps >= 2:
                top.shapes(label).insert(text(f"{microamps:.1f} from {layer1}", x0 - 1.3, y0 - 0.5))
            continue
        top.shapes(segment).insert(db.DPath([point(x0, y0), point(x1, y1)], width))
        if microamps >= 2:
            if abs(x1 - x0) >= abs(y1 - y0):
                top.shapes(label).insert(text(f"{microamps:.1f}", (x0 + x1) / 2 - 0.25, max(y0, y1) + 0.06))
            else:
                top.shapes(label).insert(text(f"{microamps:.1f}", max(x0, x1) + 0.05, (y0 + y1) / 2 + 0.12))
    for (_layer, x, y), microamps in imbalances(rows, layer, window).items():
        if microamps >= 5:
            top.shapes(hidden).insert(db.DBox(point(x, y) - db.DVector(0.08, 0.08), point(x, y) + db.DVector(0.08, 0.08)))
            top.shapes(label).insert(text(f"{microamps:.0f}+ unlisted", x + 0.05, y - 0.12))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "0.2")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    styles = {outline: ("#909090", "#ffffff", 1), wire: ("#1f4e9c", "#c9d8f2", 0), pin: ("#3a8f3a", "#b9e3b0", 1),
              pad: ("#7a4ca0", "#d9c6ea", 5), segment: ("#c0392b", "#c0392b", 0), hidden: ("#e67e22", "#e67e22", 0),
              label: ("#000000", "#000000", 0)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        frame_color, fill_color, pattern = styles[node.layer_index()]
        node.frame_color = int(frame_color[1:], 16)
        node.fill_color = int(fill_color[1:], 16)
        node.dither_pattern = pattern
        view.set_layer_properties(iterator, node)
        iterator.next()
    shown = db.DBox(point(frame.left, frame.bottom), point(frame.right, frame.top))
    view.zoom_box(shown)
    width = 1800
    view.save_image(args.picture, width, int(width * shown.height() / shown.width()))
    print(f"PASS picture: {args.picture}, {net} {layer} in ({window[0]:g}, {window[1]:g}) to "
          f"({window[2]:g}, {window[3]:g}), drawn {stretch:g} times taller")
    return 0, 1


# SELF-TEST
# A hand-made strap pair passes, and copies of its current tables with one
# segment over the limit, one line cut short, one table missing and a ground
# tap that feeds half the supply's current must fail. On a rail with two
# cells beside it, rail current that the table routes slantwise through their
# pins passes, and twice that current fails.

def selftest(args):
    strap = (os.path.join(CASES, "strap.def"), os.path.join(CASES, "taps.txt"))
    rail = (os.path.join(CASES, "rail.def"), os.path.join(CASES, "rail_taps.txt"))
    expected = {"good": (strap, 0, "PASS current density"), "over": (strap, 1, "FAIL VDD Metal5"),
                "unparsed": (strap, 1, "unreadable line"), "missing": (strap, 1, "no current table"),
                "unbalanced": (strap, 1, "FAIL taps"), "rail": (rail, 0, "PASS current density"),
                "rail_over": (rail, 1, "FAIL VDD Metal1")}
    failures = 0
    for case, ((def_path, taps), code, text) in expected.items():
        command = [sys.executable, os.path.abspath(__file__), "--ir-dir", os.path.join(CASES, case),
                   "--def", def_path, "--taps", taps, "--settings", args.settings]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and hit
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[0] if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", help="the sign-off run's ir folder, with NET.current.csv")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--taps", default=os.path.join(ROOT, "build", "pnr", "taps.txt"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--tech-lef")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--picture", help="PNG of the table over the layout in --window")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--picture-net", default="VDD")
    parser.add_argument("--picture-layer", default="Metal1")
    args = parser.parse_args()
    what = "current density self-test" if args.selftest else "current density"
    try:
        if args.selftest:
            failures, checks = selftest(args)
        else:
            if not args.ir_dir or not args.def_path:
                raise Failed("--ir-dir and --def are needed")
            if not os.path.exists(args.def_path):
                raise Failed(f"no DEF at {args.def_path}")
            if args.picture:
                if not args.window:
                    raise Failed("--picture needs --window")
                what = "current density picture"
                failures, checks = picture(args)
            else:
                failures, checks = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    if failures:
        print(f"FAIL {what}: {failures} of {checks} checks failed")
        return 1
    if args.selftest:
        print(f"PASS {what}: {checks} cases")
    elif not args.picture:
        print(f"PASS {what}: {checks} checks, every figure within 70% of 60% of the LEF figure at "
              f"{SCALE:g} times the workload's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
