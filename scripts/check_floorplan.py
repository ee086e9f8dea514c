#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}
# Cells that placement and repair add carry these names, not the netlist's.
ADDED = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire|input|output|place|clkbuf|clkload|hold|delay)\d+$")
# Fill, antenna diodes, the planned clock trunk and the port buffers, which stand at
# their pins, are placed by the flow on purpose.
FLOW_CELLS = re.compile(r"^(FILLER_|ANTENNA_|clock_trunk_|clock_tap_|port_buffer_)")
# Cells that pass the scan path on, with their inversion.
PASS_ON = {"buf": 0, "dlygate": 0, "inv": 1}
SETTING_NAMES = [
    "platform_dir", "sram_dir", "cell_lef", "macro_masters", "target_utilization", "utilization_tolerance",
    "aspect_ratio", "aspect_tolerance", "die_area_limit", "core_size",
    "hold_cell_area", "macro_places", "macro_clearance", "macro_halo", "macro_gap", "trunk_channel",
    "signal_layers", "clock_layers", "top_signal_layer", "pin_layer_horizontal", "pin_layer_vertical",
    "scan_chain_count", "scan_clock_chains", "scan_in_port", "scan_out_port", "scan_test_port", "scan_enable_port",
    "sync_first_stage_pattern", "pin_band_depth", "spare_mix", "spare_tie", "spare_tie_fanout", "spare_pitch",
    "spare_clock_pin", "spare_site_count",
]
# Spare cells are named spare_COLUMN_ROW_CELL by their grid point.
SPARE = re.compile(r"^spare_(\d+)_(\d+)_\w+$")
SPARE_REACH = 25.0                # um from a site's grid point to the centre of any of its cells


class Failed(Exception):
    pass


def read_settings(path):
    names = " ".join(SETTING_NAMES)
    script = ("source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
              % (path, names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failed(f"settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as f:
        text = f.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failed("DEF has no UNITS")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / dbu for v in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    design["components"] = {}
    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for statement in statements(section("PINS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        design["pins"][words[1]] = {
            "place": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    design["nets"] = {}
    design["routed_layers"] = set()
    for statement in statements(section("NETS")):
        words = statement.split()
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][words[1]] = pins
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failed("DEF has no rows")
    design["rows"] = [(site, int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu)
                      for site, x, y, count, _, step, _ in rows]
    return design


def box_of(component, sizes):
    x, y = component["place"]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fnmatch_name(pattern, name):
    plain = name.replace("\\", "")
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, plain) is not None


# CHECKS

def check_utilization(design, settings, sizes):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    netlist_area = placed_area = macro_area = spare_area = 0.0
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if SPARE.match(name):
            spare_area += width * height
        if component["master"] in tcl_list(settings["macro_masters"]):
            macro_area += width * height
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        placed_area += width * height
        if not ADDED.match(name):
            netlist_area += width * height
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = (netlist_area + float(settings["hold_cell_area"]) + macro_area) / core_area
    placed = (placed_area + macro_area) / core_area
    message = (f"{100 * utilization:.1f}% of the core for the scan netlist, hold cells and macros "
               f"(target {100 * target:.0f} +- {100 * tolerance:.0f}%), {100 * placed:.1f}% as placed, "
               f"spares {100 * spare_area / core_area:.2f}%")
    if abs(utilization - target) > tolerance:
        raise Failed(message)
    return message


def check_outline(design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    limit = float(settings["die_area_limit"])
    ratio = width / height
    planned = float(settings["aspect_ratio"])
    tolerance = float(settings["aspect_tolerance"])
    core = design["core"]
    core_size = [float(v) for v in tcl_list(settings["core_size"])]
    message = (f"die {width:.2f} x {height:.2f} um, {area:,.0f} um2 (at most {limit:,.0f}), "
               f"{ratio:.4f}:1 (within {100 * tolerance:g}% of {planned:g}), "
               f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    faults = []
    if area > limit:
        faults.append(f"the die's {area:,.0f} um2 exceed {limit:,.0f}")
    if abs(ratio / planned - 1.0) > tolerance:
        faults.append(f"the die's {ratio:.4f}:1 is off {planned:g}:1 by more than {100 * tolerance:g}%")
    if len(core_size) == 2 and (abs(core[2] - core[0] - core_size[0]) > 0.005 or abs(core[3] - core[1] - core_size[1]) > 0.005):
        faults.append(f"the rows' hull {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not the planned core "
                      f"{core_size[0]:.2f} x {core_size[1]:.2f} um")
    if faults:
        raise Failed("; ".join(faults) + "; " + message)
    return message


def macro_boxes(design, settings, sizes):
    boxes = {}
    places = tcl_list(settings["macro_places"])
    for pattern, master, orient, _faces in zip(places[0::4], places[1::4], places[2::4], places[3::4]):
        found = [n for n, c in design["components"].items() if fnmatch_name(pattern, n) and c["master"] == master]
        if len(found) != 1:
            raise Failed(f"{pattern}: {len(found)} {master} instances")
        boxes[found[0]] = (box_of(design["components"][found[0]], sizes), orient)
    return boxes


def check_macros(design, settings, sizes):
    core = design["core"]
    clearance = float(settings["macro_clearance"])
    boxes = macro_boxes(design, settings, sizes)
    faults = []
    for name, (box, orient) in boxes.items():
        placed = ORIENTS.get(design["components"][name]["orient"], "?")
        if placed not in ("R0", "MX") or placed != orient:
            faults.append(f"{name} is {placed}, planned {orient}")
        if (box[0] < core[0] + clearance - 0.005 or box[1] < core[1] + clearance - 0.005
                or box[2] > core[2] - clearance + 0.005 or box[3] > core[3] - clearance + 0.005):
            faults.append(f"{name} lies within {clearance} um of the core edge or outside it")
        for other, (other_box, _) in boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    if len(boxes) != len([c for c in design["components"].values()
                          if c["master"] in tcl_list(settings["macro_masters"])]):
        faults.append("a macro is not in the plan")
    if faults:
        raise Failed("; ".join(faults))
    return f"{len(boxes)} macros in R0 or MX as planned, {clearance:g} um or more inside the core, none overlapping"


def check_keepouts(design, settings, sizes):
    halo = float(settings["macro_halo"])
    boxes = macro_boxes(design, settings, sizes)
    keepouts = []
    for name, (box, _) in boxes.items():
        keepouts.append((f"halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    gap = float(settings["macro_gap"])
    for name, (box, _) in boxes.items():
        for other, (other_box, _) in boxes.items():
            if 0 < other_box[0] - box[2] <= gap + 1 and abs(other_box[1] - box[1]) < 1:
                keepouts.append((f"gap {name} to {other}", (box[2], box[1], other_box[0], box[3])))
    state = [b for n, (b, _) in boxes.items() if "u_state" in n]
    core = design["core"]
    if state:
        middle = (core[1] + core[3]) / 2
        keepouts.append(("clock trunk channel", (core[0], core[1], min(b[0] for b in state), middle)))
    faults = []
    for what, keepout in keepouts:
        inside = [n for n, c in design["components"].items()
                  if c["master"] not in tcl_list(settings["macro_masters"]) and c["place"]
                  and not ADDED.match(n) and not FLOW_CELLS.match(n) and overlaps(box_of(c, sizes), keepout)]
        halo_cells = [n for n, c in design["components"].items()
                      if what.startswith("halo") and c["master"] not in tcl_list(settings["macro_masters"])
                      and not n.startswith("FILLER_") and c["place"] and overlaps(box_of(c, sizes), (keepout[0] + 0.001, keepout[1] + 0.001,
                                                                    keepout[2] - 0.001, keepout[3] - 0.001))]
        if what.startswith("halo") and halo_cells:
            faults.append(f"{what}: {len(halo_cells)} cells, first {halo_cells[0]}")
        elif inside and not what.startswith("halo"):
            faults.append(f"{what}: {len(inside)} netlist cells, first {inside[0]}")
    if faults:
        raise Failed("; ".join(faults))
    return f"{len(keepouts)} keep-outs (halos, macro gaps, trunk channel) free of netlist cells"


def check_pins(design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = design["core"]
    trunk = core[0] + float(settings["trunk_channel"])
    rules = [
        (r"clk|rst_n", "south", lambda x, y: x <= trunk, "in the south-west corner"),
        (r"s_axis_.*", "west", None, ""),
        (r"hop_.*", "south", lambda x, y: x <= width / 2, "in the west half"),
        (r"reg_.*", "south", lambda x, y: x >= width / 2, "in the east half"),
        (r"m_axis_.*", "east", None, ""),
        (r"scan_en|test_mode|scan_in.*|scan_out.*", "north", lambda x, y: width / 3 <= x <= 2 * width / 3, "in the middle"),
    ]
    allowed = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    faults, count = [], 0
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5
                else "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        rule = next((r for r in rules if re.fullmatch(r[0], name.split("[")[0])), None)
        if rule is None:
            faults.append(f"{name} has no planned side")
            continue
        count += 1
        if side != rule[1] or (rule[2] and not rule[2](x, y)):
            faults.append(f"{name} at ({x:.1f}, {y:.1f}) on the {side} edge, planned {rule[1]} {rule[3]}".strip())
        if pin["layer"] not in allowed:
            faults.append(f"{name} on {pin['layer']}")
    if faults:
        raise Failed("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    return f"{count} signal pins on their planned edges, on {' and '.join(sorted(allowed))}"


def check_layers(design, settings):
    top = settings["top_signal_layer"]
    limit = LAYERS.index(top)
    faults = []
    if LAYERS.index("Metal5") < limit:
        faults.append(f"top signal layer {top} is above Metal5")
    for name in ("signal_layers", "clock_layers"):
        high = settings[name].split("-")[-1]
        if LAYERS.index(high) > limit:
            faults.append(f"{name} reaches {high}")
    above = [layer for layer in design["routed_layers"] if layer in LAYERS and LAYERS.index(layer) > limit]
    if above:
        faults.append(f"signal wires on {', '.join(sorted(above))}")
    if faults:
        raise Failed("; ".join(faults))
    return f"signals and clocks on {settings['signal_layers']} and {settings['clock_layers']}, none above {top}"


def check_chains(design, settings, directions):
    components = design["components"]
    driver_of, loads_of, net_of = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            direction = directions.get(components[inst]["master"], {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            elif direction == "INPUT":
                loads_of.setdefault(net, []).append((inst, pin))
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            ports = [pin for pin, n in port_net.items() if n == net and pin in ("clk", "reg_clk")]
            if ports:
                return ports[0]
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            if "CLK" in directions[master]:
                net = net_of.get((driver[0], "CLK"))
            else:
                inputs = [p for p, d in directions[master].items() if d == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = net_of.get((driver[0], inputs[0]))
        return None

    # Repair may have put buffers or inverter pairs between one flop and the next.
    def pass_on(inst):
        match = re.match(r"sg13g2_(buf|dlygate|inv)", components[inst]["master"])
        return PASS_ON[match.group(1)] if match else None

    def outputs(inst):
        master = components[inst]["master"]
        return [net_of[(inst, p)] for p, d in directions[master].items() if d == "OUTPUT" and (inst, p) in net_of]

    # Nets that scan_en holds high, through buffers and inverter pairs.
    enable_nets, pending = set(), [(port_net.get(settings["scan_enable_port"]), 0)]
    while pending:
        current, inverted = pending.pop()
        if current is None or current in enable_nets:
            continue
        if not inverted:
            enable_nets.add(current)
        for inst, pin in loads_of.get(current, []):
            if pass_on(inst) is not None:
                pending.extend((output, inverted ^ pass_on(inst)) for output in outputs(inst))

    # A flop without a scan input joins a chain through a MUX2 in front of
    # its D pin, whose A1 takes the chain and whose select scan_en holds high.
    def muxed_flop(inst, pin):
        if pin != "A1" or not components[inst]["master"].startswith("sg13g2_mux2"):
            return None
        if net_of.get((inst, "S")) not in enable_nets:
            return None
        sinks = loads_of.get(net_of.get((inst, "X")), [])
        if len(sinks) != 1 or sinks[0][1] != "D":
            return None
        return sinks[0][0]

    def scan_loads(net):
        found, nets = [], [(net, 0)]
        while nets:
            current, inverted = nets.pop()
            for inst, pin in loads_of.get(current, []):
                if pin == "SCD":
                    found.append((inst, pin, inverted))
                elif muxed_flop(inst, pin) is not None:
                    found.append((muxed_flop(inst, pin), "D", inverted))
                elif pass_on(inst) is not None:
                    nets.extend((output, inverted ^ pass_on(inst)) for output in outputs(inst))
        return found

    # The chain's last flop reaches scan_out through an AND with test_mode,
    # which repair may have buffered.
    test_nets, pending = set(), [port_net.get(settings["scan_test_port"])]
    while pending:
        current = pending.pop()
        if current is None or current in test_nets:
            continue
        test_nets.add(current)
        for inst, pin in loads_of.get(current, []):
            if pass_on(inst) == 0:
                pending.extend(outputs(inst))

    def test_gate(inst, pin):
        master = components[inst]["master"]
        other = [net_of.get((inst, p)) for p, d in directions[master].items() if d == "INPUT" and p != pin]
        return re.match(r"sg13g2_and2", master) and len(other) == 1 and other[0] in test_nets

    def reaches(net, target):
        nets = [(net, 0)]
        while nets:
            current, inverted = nets.pop()
            if current == target:
                return inverted == 0
            for inst, pin in loads_of.get(current, []):
                if pass_on(inst) is not None:
                    nets.extend((output, inverted ^ pass_on(inst)) for output in outputs(inst))
                elif test_gate(inst, pin):
                    nets.extend((output, inverted) for output in outputs(inst))
        return False

    domains = {}
    chains_value = settings["scan_clock_chains"]
    for clock, chains in re.findall(r"(\w+) \{([\d ]+)\}", chains_value):
        for chain in chains.split():
            domains[int(chain)] = clock
    count = int(settings["scan_chain_count"])
    if sorted(domains) != list(range(count)):
        raise Failed(f"settings give chains {sorted(domains)}, expected 0 to {count - 1}")
    scan_flops = {n for n, c in components.items() if "SCD" in directions.get(c["master"], {})}
    seen, lengths, faults = set(), {}, []
    for chain in range(count):
        net = port_net.get(f"{settings['scan_in_port']}[{chain}]")
        flops = []
        while net is not None:
            if flops and reaches(net, port_net.get(f"{settings['scan_out_port']}[{chain}]")):
                break
            nxt = scan_loads(net)
            if len(nxt) != 1:
                faults.append(f"chain {chain} breaks after {flops[-1] if flops else 'its input'}")
                net = None
                break
            if nxt[0][2]:
                faults.append(f"chain {chain} is inverted before {nxt[0][0]}")
            inst = nxt[0][0]
            if inst in seen:
                faults.append(f"chain {chain} loops at {inst}")
                net = None
                break
            seen.add(inst)
            flops.append(inst)
            net = net_of.get((inst, "Q"))
        if net is None or not flops:
            faults.append(f"chain {chain} does not reach {settings['scan_out_port']}[{chain}]")
            continue
        lengths[chain] = len(flops)
        clocks = {clock_of(inst) for inst in flops}
        if clocks != {domains[chain]}:
            faults.append(f"chain {chain} holds flops on {sorted(c or 'none' for c in clocks)}, planned {domains[chain]}")
        if fnmatch_name(settings["sync_first_stage_pattern"], flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    for clock in set(domains.values()):
        sizes = [lengths.get(chain, 0) for chain, c in domains.items() if c == clock]
        if max(sizes) - min(sizes) > 1:
            faults.append(f"{clock} chains differ by more than one flop: {sizes}")
    if faults:
        raise Failed("; ".join(faults))
    summary = ", ".join(f"{chain}:{lengths[chain]}" for chain in sorted(lengths))
    return f"{count} chains, lengths {summary}, each on one clock, no end on a synchronizer's first stage"


def check_spares(design, settings, sizes, directions, used):
    components = design["components"]
    core = design["core"]
    pitch_x, pitch_y = (float(v) for v in tcl_list(settings["spare_pitch"]))
    mix = tcl_list(settings["spare_mix"])
    expected = {master: int(count) for master, count in zip(mix[0::2], mix[1::2])}
    inputs = sum(count * len([p for p, d in directions[master].items()
                              if d == "INPUT" and p != settings["spare_clock_pin"]])
                 for master, count in expected.items())
    fanout = int(settings["spare_tie_fanout"])
    expected[settings["spare_tie"]] = math.ceil(inputs / fanout)

    sites = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            sites.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    faults = []
    taken = 0
    for name in sorted(set(used) - set(components)):
        faults.append(f"{name} is listed as used but is not in the design")
    planned = int(settings["spare_site_count"])
    if len(sites) != planned:
        faults.append(f"{len(sites)} spare sites, {planned} planned")

    bands = []
    for name, (box, orient) in macro_boxes(design, settings, sizes).items():
        reach = float(settings["macro_halo"]) + float(settings["pin_band_depth"])
        bands.append((name, (box[0], box[3], box[2], box[3] + reach) if orient == "MX"
                      else (box[0], box[1] - reach, box[2], box[1])))

    driver_of, net_of = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst != "PIN" and directions.get(components[inst]["master"], {}).get(pin) == "OUTPUT":
                driver_of[net] = inst

    for (column, row), names in sorted(sites.items()):
        point = (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
        site = f"site {column},{row}"
        masters = {}
        for name in names:
            masters[components[name]["master"]] = masters.get(components[name]["master"], 0) + 1
        if masters != expected:
            faults.append(f"{site} holds {masters}")
        for name in names:
            component = components[name]
            if component["place"] is None:
                faults.append(f"{name} unplaced")
                continue
            box = box_of(component, sizes)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if abs(centre[0] - point[0]) > SPARE_REACH or abs(centre[1] - point[1]) > SPARE_REACH:
                faults.append(f"{name} at ({box[0]:.1f}, {box[1]:.1f}), off its grid point "
                              f"({point[0]:.1f}, {point[1]:.1f})")
            for band, band_box in bands:
                if overlaps(box, band_box):
                    faults.append(f"{name} in the pin band of {band}")
            master = component["master"]
            if master == settings["spare_tie"]:
                continue
            # A spare that a patch lists as used may take any connection, but
            # must really be in use; every other one stays tied and open.
            changes = []
            for pin, direction in directions[master].items():
                net = net_of.get((name, pin))
                if pin == settings["spare_clock_pin"]:
                    if net is None:
                        faults.append(f"{name}/{pin} has no clock")
                elif direction == "INPUT" and not (net and SPARE.match(driver_of.get(net, ""))
                                                   and components[driver_of[net]]["master"] == settings["spare_tie"]):
                    changes.append(f"{name}/{pin} is not tied")
                elif direction == "OUTPUT" and net and len(design["nets"][net]) > 1:
                    changes.append(f"{name}/{pin} drives {net}")
            if name in used:
                taken += 1
                if not changes:
                    faults.append(f"{name} is listed as used but is still tied and open")
            else:
                faults.extend(changes)
    if faults:
        raise Failed("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    return (f"{len(sites)} sites on the {pitch_x:g} x {pitch_y:g} um grid, each with "
            f"{sum(expected.values())} cells, inputs tied and outputs open but the {taken} listed as used, "
            f"none in a pin band")


def read_used(path):
    if not path:
        return []
    with open(path) as f:
        return [line.split()[0] for line in f if line.strip() and not line.startswith("#")]


def run_checks(def_path, settings_path, used_path=None):
    used = read_used(used_path)
    settings = read_settings(settings_path)
    lefs = [settings["cell_lef"]] + [os.path.join(settings["sram_dir"], "lef", m + ".lef")
                                     for m in tcl_list(settings["macro_masters"])]
    sizes, directions = read_lef(lefs)
    design = read_def(def_path)
    # Rows are cut around macros, so the core is the hull of the rows.
    design["core"] = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
                      max(r[1] + r[3] for r in design["rows"]),
                      max(r[2] + sizes[r[0]][1] for r in design["rows"])]
    checks = [
        ("outline", lambda: check_outline(design, settings)),
        ("utilization", lambda: check_utilization(design, settings, sizes)),
        ("macros", lambda: check_macros(design, settings, sizes)),
        ("keep-outs", lambda: check_keepouts(design, settings, sizes)),
        ("pins", lambda: check_pins(design, settings)),
        ("scan chains", lambda: check_chains(design, settings, directions)),
        ("spares", lambda: check_spares(design, settings, sizes, directions, used)),
        ("routing layers", lambda: check_layers(design, settings)),
    ]
    failures = 0
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
        except Failed as fault:
            print(f"FAIL {name}: {fault}")
            failures += 1
        except Exception as error:
            print(f"FAIL {name}: check could not run ({type(error).__name__}: {error})")
            failures += 1
    return failures


# SELF-TEST
# Each broken copy of the DEF must fail exactly the check that it targets.

def mutate(text, what, used=()):
    if what == "outline":
        # Release 1.6's die, which is over the derivative's area.
        return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                      "DIEAREA ( 0 0 ) ( 2057280 1383480 )", text, count=1)
    if what == "utilization":
        # One more row, 500 um past the core's north edge, so the rows' hull grows.
        row = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (.*)$", text, re.M)
        top = max(int(m) for m in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M))
        extra = f"ROW ROW_EXTRA {row.group(2)} {row.group(3)} {top + 500000} {row.group(5)}"
        return text[:row.start()] + extra + "\n" + text[row.start():]
    if what == "macros":
        match = re.search(r"(- \S*u_bank2\S* RM_\S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)", text)
        return text[:match.start(2)] + "W" + text[match.end(2):]
    if what == "pins":
        match = re.search(r"(- s_axis_tvalid .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.S)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        return text[:match.start(2)] + f"{int(die.group(3)) // 2} {die.group(4)}" + text[match.end(3):]
    if what == "chains":
        nets = text.index("\nNETS ")
        pin = re.compile(r" \( \S+ SCD \)").search(text, nets)
        return text[:pin.start()] + text[pin.end():]
    if what == "chain mux":
        nets = text.index("\nNETS ")
        for mux in sorted(name for name in used if "_mux2_" in name):
            net = re.compile(rf"^\s*- \S+ [^;]*\( {mux} X \)[^;]*\( spare_\S+_dfrbpq_\d+ D \)[^;]*;", re.M | re.S)
            if net.search(text, nets):
                select = re.compile(rf" \( {mux} S \)").search(text, nets)
                return text[:select.start()] + text[select.end():]
        return None
    if what == "spares":
        site = re.search(r"^\s*- (spare_\d+_\d+_)", text, re.M).group(1)
        text = re.sub(rf"^\s*- {site}\S+ [^;]*;\n", "", text, flags=re.M)
        return re.sub(rf" \( {site}\S+ \S+ \)", "", text)
    if what == "spare output":
        spare = next(name for name in re.findall(r"^\s*- (spare_\d+_\d+_nand2_1) ", text, re.M)
                     if name not in used)
        nets = text.index("\nNETS ")
        net = re.compile(r"^\s*- (\S+)", re.M).search(text, nets)
        return text[:net.end()] + f" ( {spare} Y )" + text[net.end():]
    raise ValueError(what)


def selftest(def_path, settings_path, used_path=None):
    with open(def_path) as f:
        text = f.read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for what, check in (("outline", "outline"), ("utilization", "utilization"),
                            ("macros", "macros"), ("pins", "pins"), ("chains", "scan chains"),
                            ("chain mux", "scan chains"), ("spares", "spares"), ("spare output", "spares")):
            broken_text = mutate(text, what, read_used(used_path))
            if broken_text is None:
                print(f"NOTE self-test {what}: no used spare flop joins a chain through a MUX2 in this layout")
                continue
            broken = os.path.join(folder, f"{what.replace(' ', '_')}.def")
            with open(broken, "w") as f:
                f.write(broken_text)
            command = [sys.executable, os.path.abspath(__file__), "--def", broken, "--settings", settings_path]
            if used_path:
                command += ["--used-spares", used_path]
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            caught = result.returncode != 0 and f"FAIL {check}:" in result.stdout
            print(f"{'PASS' if caught else 'FAIL'} self-test {what}: "
                  f"{'the broken copy fails' if caught else 'the broken copy was not caught'}")
            for line in result.stdout.splitlines():
                if line.startswith(f"FAIL {check}:"):
                    print("  " + line[:200])
            failures += 0 if caught else 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build", "pnr", "8_1_scan_stitch.def"))
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--used-spares", help="spare cells that a metal-only patch uses, one a line")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        print(f"FAIL: no DEF at {args.def_path}")
        return 1
    if not shutil.which("tclsh"):
        print("FAIL: tclsh is needed to read the settings")
        return 1
    try:
        if args.used_spares and not os.path.exists(args.used_spares):
            raise Failed(f"no list of used spares at {args.used_spares}")
        if args.selftest:
            failures = selftest(args.def_path, args.settings, args.used_spares)
        else:
            failures = run_checks(args.def_path, args.settings, args.used_spares)
    except Failed as fault:
        print(f"FAIL: {fault}")
        return 1
    what = "self-test" if args.selftest else "floorplan checks"
    print(f"{what} " + ("passes" if failures == 0 else f"fails ({failures})"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
