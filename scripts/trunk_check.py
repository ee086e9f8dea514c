#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "trunk")
FACTOR = 2.0                      # trunk width and spacing over the layer's minimum
TOLERANCE = 1e-6


class Failed(Exception):
    pass


def read_settings(path, names):
    script = "source {%s}\nforeach name {%s} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n" % (
        path, " ".join(names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failed(f"settings unreadable: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# LEF

def read_tech_lef(path):
    minimum = {}
    layer = kind = None
    in_table = False
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind, in_table = words[1], None, False
                minimum[layer] = {"width": None, "spacing": None}
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                if kind != "ROUTING":
                    del minimum[layer]
                layer = None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and words[0] in ("WIDTH", "MINWIDTH") and len(words) >= 2 and not in_table:
                value = float(words[1])
                if words[0] == "MINWIDTH" or minimum[layer]["width"] is None:
                    minimum[layer]["width"] = value
            elif layer and words[0] == "SPACINGTABLE":
                in_table = True
            elif layer and in_table and words[0] == "WIDTH" and len(words) >= 3:
                values = [float(word) for word in words[2:] if word != ";"]
                spacing = minimum[layer]["spacing"]
                minimum[layer]["spacing"] = min(values) if spacing is None else min(spacing, min(values))
                in_table = not line.rstrip().endswith(";")
            elif layer and words[0] == "SPACING" and len(words) >= 2 and not in_table:
                value = float(words[1])
                spacing = minimum[layer]["spacing"]
                minimum[layer]["spacing"] = value if spacing is None else min(spacing, value)
    return minimum


def read_vias(path):
    vias = {}
    name = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and layer and words[0] == "RECT":
                vias[name].append((layer, tuple(float(word) for word in words[1:5])))
    return vias


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s for s in re.split(r";\s*$", body, flags=re.M) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failed(f"{path} has no UNITS")
    dbu = float(units.group(1))
    rules = {}
    for statement in statements(section(text, "NONDEFAULTRULES")):
        name = statement.split()[1]
        rules[name] = {layer: (int(width) / dbu, int(spacing) / dbu if spacing else None) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", statement)}
    masters = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        masters[words[1]] = words[2]
    nets = {}
    for statement in statements(section(text, "NETS")):
        head, _, rest = statement.partition("+")
        words = head.split()
        name = words[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        wires, vias = [], []
        for layer, taper, body in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\S+)((?: TAPER| TAPERRULE \S+)?)"
                                             r"((?:(?!\bNEW\b|\+ [A-Z]).)*)", "+" + rest, re.S):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", re.sub(r"RECT \([^)]*\)", "", body))
            if len(points) >= 2:
                wires.append((layer, taper.strip(), points, body.strip()))
            elif len(points) == 1:
                via = re.search(r"\)\s+(\S+)\s*$", body)
                patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", body)
                x, y = int(points[0][0]), int(points[0][1])
                if patch:
                    vias.append((layer, x, y, None, tuple(int(value) for value in patch.groups())))
                elif via:
                    vias.append((layer, x, y, via.group(1), None))
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "wires": wires, "vias": vias}
    ports = {}
    orients = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0)}
    for statement in statements(section(text, "PINS")):
        net = re.search(r"\+ NET (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not net or not place or "+ SPECIAL" in statement:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in orients:
            raise Failed(f"pin {statement.split()[1]} has the orientation {orient}, which this check does not read")
        a, b, c, d = orients[orient]
        for layer, *corner in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x1, y1, x2, y2 = (int(value) for value in corner)
            xs = (x + a * x1 + b * y1, x + a * x2 + b * y2)
            ys = (y + c * x1 + d * y1, y + c * x2 + d * y2)
            ports.setdefault(net.group(1), []).append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return dbu, rules, masters, nets, ports


# TRUNK

def trunk_nets(nets, masters, directions, clock_port):
    net_of = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
    start = [name for name, net in nets.items() if ("PIN", clock_port) in net["pins"]]
    if not start:
        raise Failed(f"no net reaches the pin {clock_port}")
    trunk, net = [], start[0]
    for _ in range(64):
        trunk.append(net)
        sinks = [(inst, pin) for inst, pin in nets[net]["pins"]
                 if inst != "PIN" and directions.get(masters.get(inst), {}).get(pin) == "INPUT"]
        if len(sinks) != 1:
            return trunk, len(sinks)
        inst = sinks[0][0]
        pins = directions.get(masters[inst], {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1 or (inst, outputs[0]) not in net_of:
            return trunk, 1
        net = net_of[(inst, outputs[0])]
    raise Failed(f"the clock from {clock_port} passes 64 single-load nets without a branch")


def length_of(points, dbu):
    total, last = 0.0, None
    for x_text, y_text in points:
        x = last[0] if x_text == "*" else int(x_text)
        y = last[1] if y_text == "*" else int(y_text)
        if last:
            total += abs(x - last[0]) + abs(y - last[1])
        last = (x, y)
    return total / dbu


def check_net(name, net, rules, minimum, dbu):
    if not net["wires"]:
        raise Failed(f"{name} has no routed wires")
    if net["rule"] is None:
        raise Failed(f"{name} has no non-default rule")
    if net["rule"] not in rules:
        raise Failed(f"{name} names the rule {net['rule']}, which the DEF does not define")
    faults, layers, total = {}, set(), 0.0
    for layer, taper, points, _body in net["wires"]:
        length = length_of(points, dbu)
        total += length
        if layer not in minimum:
            faults.setdefault(f"{layer}, no routing layer of the LEF", []).append(length)
            continue
        low_width, low_spacing = minimum[layer]["width"], minimum[layer]["spacing"]
        if taper == "TAPER":
            faults.setdefault(f"{layer} tapered to the default width", []).append(length)
            continue
        rule = rules.get(taper.split()[1], {}) if taper.startswith("TAPERRULE") else rules[net["rule"]]
        width, spacing = rule.get(layer, (None, None))
        if width is None or width < FACTOR * low_width - TOLERANCE:
            shown = "the default width" if width is None else f"{width:g} um"
            faults.setdefault(f"{layer} at {shown}, below {FACTOR:g} x {low_width:g}", []).append(length)
        elif spacing is None or spacing < FACTOR * low_spacing - TOLERANCE:
            shown = "the default spacing" if spacing is None else f"spacing {spacing:g} um"
            faults.setdefault(f"{layer} at {shown}, below {FACTOR:g} x {low_spacing:g}", []).append(length)
        layers.add(layer)
    if faults:
        count = sum(len(lengths) for lengths in faults.values())
        short = sum(sum(lengths) for lengths in faults.values())
        text = (f"{name} ({net['rule']}): {count} of {len(net['wires'])} segments "
                f"({short:.2f} of {total:.1f} um) below the rule, "
                + "; ".join(f"{len(lengths)} {kind} ({sum(lengths):.2f} um, longest {max(lengths):.2f})"
                            for kind, lengths in sorted(faults.items())))
        return False, text, count, short, total
    rule = rules[net["rule"]]
    shown = ", ".join(f"{layer} {rule[layer][0]:g}/{rule[layer][1]:g} um" for layer in sorted(layers))
    text = f"{name}: {len(net['wires'])} segments, {total:.1f} um, with {net['rule']} (width/spacing {shown})"
    return True, text, 0, 0.0, total


# SPACING
# Metal of other signal nets, their vias and the ports, on the trunk's
# layers, measured from every wire and via of the trunk. Supply metal is left
# to the DRC deck, which holds it to the LEF's spacing.

def net_boxes(net, rules, minimum, vias, layers):
    boxes = []
    rule = rules.get(net["rule"], {}) if net["rule"] else {}
    for layer, taper, points, _body in net["wires"]:
        if layer not in layers:
            continue
        width = minimum[layer]["width"] if taper or layer not in rule else rule[layer][0]
        half = width * 500
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last:
                boxes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                      max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
    for layer, x, y, name, patch in net["vias"]:
        if patch:
            if layer in layers:
                boxes.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
            continue
        if name not in vias:
            raise Failed(f"the via {name} is not in the technology LEF")
        for via_layer, (x1, y1, x2, y2) in vias[name]:
            if via_layer in layers:
                boxes.append((via_layer, (x + x1 * 1000, y + y1 * 1000, x + x2 * 1000, y + y2 * 1000)))
    return boxes


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


def check_spacing(trunk, nets, ports, rules, minimum, vias, dbu):
    layers = {layer for name in trunk for layer, *_ in nets[name]["wires"]}
    tile = 50 * dbu
    trunk_boxes = [(name, box) for name in trunk for box in net_boxes(nets[name], rules, minimum, vias, layers)]
    reach = max(FACTOR * minimum[layer]["spacing"] for layer in layers) * dbu
    wanted = set()
    for _name, (_layer, (x1, y1, x2, y2)) in trunk_boxes:
        for i in range(int((x1 - reach) // tile), int((x2 + reach) // tile) + 1):
            for j in range(int((y1 - reach) // tile), int((y2 + reach) // tile) + 1):
                wanted.add((i, j))
    others = {}
    for name, net in nets.items():
        if name in trunk:
            continue
        boxes = [(layer, box) for layer, box in ports.get(name, []) if layer in layers]
        boxes += net_boxes(net, rules, minimum, vias, layers) if net["wires"] or net["vias"] else []
        for layer, box in boxes:
            for i in range(int(box[0] // tile), int(box[2] // tile) + 1):
                for j in range(int(box[1] // tile), int(box[3] // tile) + 1):
                    if (i, j) in wanted:
                        others.setdefault((layer, i, j), []).append((name, box))
    closest = {}
    for name, (layer, box) in trunk_boxes:
        need = FACTOR * minimum[layer]["spacing"] * dbu
        seen = set()
        for i in range(int((box[0] - need) // tile), int((box[2] + need) // tile) + 1):
            for j in range(int((box[1] - need) // tile), int((box[3] + need) // tile) + 1):
                for other, other_box in others.get((layer, i, j), []):
                    if (other, other_box) in seen:
                        continue
                    seen.add((other, other_box))
                    distance = gap(box, other_box)
                    if distance < need - TOLERANCE * dbu and (layer not in closest or distance < closest[layer][0]):
                        closest[layer] = (distance, name, other, need)
    if closest:
        return False, "trunk spacing: " + "; ".join(
            f"{layer} {distance / dbu:.3f} um from {name} to {other}, below {need / dbu:.2f}"
            for layer, (distance, name, other, need) in sorted(closest.items()))
    shown = ", ".join(f"{layer} {FACTOR * minimum[layer]['spacing']:.2f} um" for layer in sorted(layers))
    return True, f"trunk spacing: no other signal metal within {shown} of {len(trunk_boxes)} trunk shapes"


def run(def_path, settings_path, tech_lef, clock_port):
    settings = read_settings(settings_path, ["tech_lef", "cell_lef", "sram_dir", "macro_masters"])
    minimum = read_tech_lef(tech_lef or settings["tech_lef"])
    vias = read_vias(tech_lef or settings["tech_lef"])
    lefs = [settings["cell_lef"]] + [os.path.join(settings["sram_dir"], "lef", master + ".lef")
                                     for master in settings["macro_masters"].split()]
    directions = read_directions(lefs)
    dbu, rules, masters, nets, ports = read_def(def_path)
    trunk, branches = trunk_nets(nets, masters, directions, clock_port)
    print(f"PASS trunk: {len(trunk)} nets from the pin {clock_port} to the first branch, "
          f"which feeds {branches} loads")
    failures = pieces = 0
    short = length = 0.0
    for name in trunk:
        try:
            passed, text, count, below, total = check_net(name, nets[name], rules, minimum, dbu)
        except Failed as fault:
            print(f"FAIL {fault}")
            failures += 1
            continue
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += 0 if passed else 1
        pieces += count
        short += below
        length += total
    print(f"{'PASS' if pieces == 0 else 'FAIL'} trunk width: {short:.2f} of {length:.1f} um "
          f"in {pieces} pieces below the rule")
    spaced, text = check_spacing(trunk, nets, ports, rules, minimum, vias, dbu)
    print(f"{'PASS' if spaced else 'FAIL'} {text}")
    return failures + (1 if pieces else 0) + (0 if spaced else 1), len(trunk) + 3


# SELF-TEST
# A hand-made three-net trunk passes, and copies of it with a narrow layer in
# the rule, a net without the rule, one default-width segment and another
# net's wire 0.2 um from the trunk must fail.

def selftest(settings_path, tech_lef):
    expected = {"good": None, "narrow": "FAIL trunk_1", "no_rule": "FAIL trunk_0", "taper": "FAIL clk",
                "crowded": "FAIL trunk spacing"}
    failures = 0
    for case, text in expected.items():
        command = [sys.executable, os.path.abspath(__file__), "--def", os.path.join(CASES, case + ".def"),
                   "--settings", settings_path] + (["--tech-lef", tech_lef] if tech_lef else [])
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        lines = result.stdout.splitlines()
        if text is None:
            right, shown = result.returncode == 0, (lines or ["no output"])[-1]
        else:
            hit = [line for line in lines if line.startswith(text)]
            right, shown = result.returncode != 0 and bool(hit), hit[0] if hit else f"expected '{text}'"
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, {shown}")
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--tech-lef")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "trunk self-test" if args.selftest else "trunk check"
    try:
        if args.selftest:
            failures, checks = selftest(args.settings, args.tech_lef)
        else:
            if not args.def_path or not os.path.exists(args.def_path):
                raise Failed(f"no DEF at {args.def_path}")
            failures, checks = run(args.def_path, args.settings, args.tech_lef, args.clock)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    if failures:
        print(f"FAIL {what}: {failures} of {checks} checks failed")
        return 1
    print(f"PASS {what}: {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
