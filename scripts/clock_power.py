#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "clock_power")
TAP_BUFFER = re.compile(r"(clock_tap_\w+)_buffer$")
PAD_BUFFER = re.compile(r"clock_(route_|eco_)?pad_\d+$")
TOLERANCE = 0.002                 # of a sign-off figure, for rounding in the table
SPLIT = [("sequential", "sequential_power_mw"), ("clock", "clock_power_mw"),
         ("combinational", "combinational_power_mw"), ("SRAM", "macro_power_mw")]


class Failed(Exception):
    pass


# INPUTS

def read_def(path):
    if not os.path.exists(path):
        raise Failed(f"no DEF at {path}")
    masters = {}
    nets = {}
    section = None
    net = None
    open_connections = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise Failed(f"{path}:{number}: unreadable component")
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                    open_connections = True
                if net is None:
                    raise Failed(f"{path}:{number}: net text before the first net")
                if open_connections:
                    text = " ".join(words)
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        nets[net].append((found[1].replace("\\", ""), found[2]))
                    if len(head) > 1:
                        open_connections = False
                if words and words[-1] == ";":
                    net = None
    if not masters or not nets:
        raise Failed(f"{path}: no components or no nets")
    return masters, nets


def read_instances(path):
    if not os.path.exists(path):
        raise Failed(f"no instance power table at {path}")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        needed = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != needed:
            raise Failed(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(header):
                    raise ValueError
                internal, switching, leakage, total = (float(word) * 1000 for word in words[2:])
            except ValueError:
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
            power[words[0]] = (words[1], internal, switching, leakage, total)
    if not power:
        raise Failed(f"{path}: no instance")
    return power


def read_report(path):
    if not os.path.exists(path):
        raise Failed(f"no sign-off report at {path}")
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    missing = [key for _, key in SPLIT + [("total", "power_mw")] if key not in figures]
    if missing:
        raise Failed(f"{path} lacks the power figures {', '.join(missing)}")
    return figures


# CLOCK NETWORK
# Buffers and clock gates from each clock port down to the register and SRAM
# clock pins.

def role(master, pin):
    if "antenna" in master:
        return "diode"
    if "lgcp" in master:
        return {"CLK": "gate", "GCLK": "driver"}.get(pin, "other")
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "buffer" if pin == "A" else "driver" if pin in ("X", "Y") else "other"
    if re.match(r"sg13g2_s?df", master) and pin == "CLK":
        return "sink"
    if re.match(r"sg13g2_dl[hl]", master) and pin in ("GATE", "GATE_N"):
        return "sink"
    if master.startswith("RM_") and pin.endswith("_CLK"):
        return "sink"
    return "other"


class ClockNetwork:
    def __init__(self, masters, nets, clock_ports):
        self.masters = masters
        self.nets = nets
        self.pins = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pins.setdefault(inst, {})[pin] = net
        self.parent = {}
        self.below = {}
        self.sinks = {}
        self.roots = {}
        for port in clock_ports:
            net = next((name for name, connections in nets.items() if ("PIN", port) in connections), None)
            if net is None:
                raise Failed(f"no net on the clock port {port}")
            self.roots[port] = self.walk(net, port)

    def output(self, inst):
        pins = self.pins[inst]
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                return pins[pin]
        raise Failed(f"clock cell {inst} drives no net")

    # Returns the clock cells that the net feeds, and records every cell's
    # children and the sink pins on its own output.
    def walk(self, net, driver):
        children = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                continue
            master = self.masters.get(inst)
            if master is None:
                raise Failed(f"net {net} names {inst}, which is no component")
            what = role(master, pin)
            if what in ("buffer", "gate"):
                if inst in self.parent:
                    raise Failed(f"clock cell {inst} is reached twice")
                self.parent[inst] = driver
                children.append(inst)
                self.below[inst] = self.walk(self.output(inst), inst)
            elif what == "sink":
                self.sinks.setdefault(driver, []).append(inst)
            elif what not in ("driver", "diode"):
                raise Failed(f"clock net {net} reaches pin {pin} of {inst} ({master}), which is neither "
                             "a register, an SRAM clock, a buffer nor a clock gate")
        return children

    def subtree(self, inst):
        cells = [inst]
        for child in self.below.get(inst, []):
            cells += self.subtree(child)
        return cells

    def sink_units(self, inst, memo):
        if inst not in memo:
            units = Counter(unit_of(sink) for sink in self.sinks.get(inst, []))
            for child in self.below.get(inst, []):
                units += self.sink_units(child, memo)
            memo[inst] = units
        return memo[inst]


def unit_of(name):
    return name.split(".")[0] if "." in name else "(no unit)"


# TAPS
# Each tap buffer of the clock stage starts a tree. Its padding buffers, the
# clock gates below it and the tree buffers below those are counted apart.
# The cells from a clock port down to the taps, and the whole tree of a clock
# without taps, make rows of their own.

GROUPS = ("tap", "pads", "gates", "tree")


def group_cells(network, cells, tap_buffer):
    groups = {name: [] for name in GROUPS}
    for cell in cells:
        if cell == tap_buffer:
            groups["tap"].append(cell)
        elif "lgcp" in network.masters[cell]:
            groups["gates"].append(cell)
        elif PAD_BUFFER.match(cell):
            groups["pads"].append(cell)
        else:
            groups["tree"].append(cell)
    return groups


def clock_rows(network):
    taps = sorted((found[1], inst) for inst in network.parent if (found := TAP_BUFFER.match(inst)))
    if not taps:
        raise Failed("no clock tap buffer (clock_tap_*_buffer) in the DEF")
    rows = []
    counted = set()
    for tap, buffer in taps:
        cells = network.subtree(buffer)
        counted.update(cells)
        groups = group_cells(network, cells, buffer)
        gates = sorted(gate.rsplit(".u_cell", 1)[0] for gate in groups["gates"])
        rows.append({"name": tap, "feeds": " ".join(gates) if gates else "ungated",
                     "sinks": sum(len(network.sinks.get(cell, [])) for cell in cells), "groups": groups})
    for port, children in network.roots.items():
        cells = [cell for child in children for cell in network.subtree(child) if cell not in counted]
        above = any(cell in counted for child in children for cell in network.subtree(child))
        sinks = len(network.sinks.get(port, [])) + sum(len(network.sinks.get(cell, [])) for cell in cells)
        if cells or sinks:
            rows.append({"name": f"{port} {'above the taps' if above else 'tree'}", "feeds": "-", "sinks": sinks,
                         "groups": group_cells(network, cells, None)})
    return rows


def row_power(row, power):
    figures = {}
    switching = 0.0
    for name in GROUPS:
        values = [instance_power(power, cell) for cell in row["groups"][name]]
        figures[name] = (len(values), sum(value[3] for value in values))
        switching += sum(value[1] for value in values)
    figures["switching"] = switching
    figures["total"] = sum(figures[name][1] for name in GROUPS)
    return figures


def instance_power(power, inst):
    if inst not in power:
        raise Failed(f"clock cell {inst} has no row in the power table")
    return power[inst][1:]


# UNITS
# Each cell goes to the unit that its name starts with. A clock cell's power
# is shared out over the register and SRAM clock pins below it, by unit.

def category(master, inst, clock_cells):
    if inst in clock_cells:
        return "clock"
    if master.startswith("RM_"):
        return "SRAM"
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        return "sequential"
    return "combinational"


def unit_table(network, power, figures):
    clock_cells = set(network.parent)
    table = {}
    memo = {}
    for inst, (master, internal, switching, leakage, total) in power.items():
        group = category(master, inst, clock_cells)
        if group == "clock":
            units = network.sink_units(inst, memo)
            count = sum(units.values())
            if count == 0:
                raise Failed(f"clock cell {inst} drives no register or SRAM")
            for unit, share in units.items():
                table.setdefault(unit, Counter())["clock"] += total * share / count
        else:
            table.setdefault(unit_of(inst), Counter())[group] += total
    sums = Counter()
    for row in table.values():
        sums.update(row)
    for group, key in SPLIT:
        if abs(sums[group] - figures[key]) > TOLERANCE * max(figures[key], 1.0):
            raise Failed(f"{group} cells add up to {sums[group]:.3f} mW, "
                         f"but sign-off reports {figures[key]:.3f} mW")
    return table, sums


# REPORT

def write_clock_table(folder, rows):
    header = ["row", "feeds", "sinks", "tap_buffers", "tap_mw", "pads", "pads_mw", "gates", "gates_mw",
              "tree_buffers", "tree_mw", "switching_mw", "total_mw"]
    with open(os.path.join(folder, "clock_power.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        for row in rows:
            figures = row["power"]
            writer.writerow([row["name"], row["feeds"], row["sinks"]]
                            + [item for name in GROUPS for item in (figures[name][0], f"{figures[name][1]:.4f}")]
                            + [f"{figures['switching']:.4f}", f"{figures['total']:.4f}"])
    width = max(len(row["name"]) for row in rows) + 2
    feeds = max(len(row["feeds"]) for row in rows) + 2
    lines = [f"{'row':<{width}}{'feeds':<{feeds}}{'sinks':>6}{'tap mW':>8}{'pads':>6}{'pads mW':>9}"
             f"{'gates mW':>10}{'tree':>6}{'tree mW':>9}{'switching':>11}{'total mW':>10}"]
    for row in rows:
        figures = row["power"]
        lines.append(f"{row['name']:<{width}}{row['feeds']:<{feeds}}{row['sinks']:>6}{figures['tap'][1]:>8.3f}"
                     f"{figures['pads'][0]:>6}{figures['pads'][1]:>9.3f}{figures['gates'][1]:>10.3f}"
                     f"{figures['tree'][0]:>6}{figures['tree'][1]:>9.3f}{figures['switching']:>11.3f}"
                     f"{figures['total']:>10.3f}")
    return lines


def write_unit_table(folder, table, sums):
    order = sorted(table, key=lambda unit: (unit == "(no unit)", -sum(table[unit].values())))
    groups = [group for group, _ in SPLIT]
    with open(os.path.join(folder, "unit_power.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["unit"] + [f"{group.lower()}_mw" for group in groups] + ["total_mw"])
        for unit in order + ["total"]:
            row = sums if unit == "total" else table[unit]
            writer.writerow([unit] + [f"{row[group]:.4f}" for group in groups] + [f"{sum(row.values()):.4f}"])
    lines = [f"{'unit':<20}" + "".join(f"{group:>15}" for group in groups) + f"{'total':>10}"]
    for unit in order + ["total"]:
        row = sums if unit == "total" else table[unit]
        lines.append(f"{unit:<20}" + "".join(f"{row[group]:>15.3f}" for group in groups)
                     + f"{sum(row.values()):>10.3f}")
    return lines


def run(args):
    with open(os.path.join(ROOT, "design.json")) as stream:
        clock_ports = [clock["port"] for clock in json.load(stream)["clocks"]]
    power = read_instances(os.path.join(args.signoff_out, "power", "instances.tsv"))
    figures = read_report(os.path.join(args.signoff_out, "report.json"))
    masters, nets = read_def(args.def_path)
    network = ClockNetwork(masters, nets, clock_ports)

    rows = clock_rows(network)
    for row in rows:
        row["power"] = row_power(row, power)
    clock_total = sum(row["power"]["total"] for row in rows)
    if abs(clock_total - figures["clock_power_mw"]) > TOLERANCE * figures["clock_power_mw"]:
        raise Failed(f"the clock rows add up to {clock_total:.3f} mW, "
                     f"but sign-off reports {figures['clock_power_mw']:.3f} mW of clock power")

    os.makedirs(args.out, exist_ok=True)
    lines = write_clock_table(args.out, rows)
    for kind in ("ungated", "gated"):
        chosen = [row for row in rows if row["name"].startswith("clock_tap_")
                  and (row["feeds"] == "ungated") == (kind == "ungated")]
        tree = sum(row["power"]["tree"][0] for row in chosen)
        lines.append(f"{len(chosen)} {kind} taps: {tree} tree buffers, "
                     f"{sum(row['power']['tree'][1] for row in chosen):.3f} mW in them, "
                     f"{sum(row['power']['total'] for row in chosen):.3f} mW with the tap, "
                     "padding buffers and gates")
    lines.append(f"clock network {clock_total:.3f} mW in {len(network.parent)} cells, "
                 f"sign-off's clock power {figures['clock_power_mw']:.3f} mW")
    lines.append("")
    units, sums = unit_table(network, power, figures)
    lines += write_unit_table(args.out, units, sums)
    lines.append(f"sign-off's total {figures['power_mw']:.3f} mW, pads and other groups "
                 f"{figures['power_mw'] - sum(sums.values()):.3f} mW")
    kinds = Counter()
    for inst, (master, *_, total) in power.items():
        if unit_of(inst) == "(no unit)" and inst not in network.parent:
            kinds[re.sub(r"\d+", "N", inst)] += total
    lines.append("cells with no unit in their name: " + ", ".join(
        f"{name} {value:.3f} mW" for name, value in kinds.most_common(8)))
    with open(os.path.join(args.out, "clock_power.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"tables in {args.out}: clock_power.txt, clock_power.csv and unit_power.csv")
    return len(rows)


# SELF-TEST
# A small layout with one ungated tap, one gated tap, a trunk and a register
# clock without a tree passes. Each bad case replaces one file of it, or
# leaves out the files that its missing.txt names.

CASE_FILES = ("final.def", os.path.join("power", "instances.tsv"), "report.json")


def selftest(args):
    expected = {
        "good": (0, "PASS clock power: 4 rows"),
        "no_def": (1, "no DEF at"),
        "no_power_row": (1, "has no row in the power table"),
        "unparsed": (1, "unreadable line"),
        "no_taps": (1, "no clock tap buffer"),
        "short_total": (1, "but sign-off reports"),
        "stray_load": (1, "which is neither a register"),
    }
    good_rows = {"clock_tap_group_0": ["ungated", "2", "0.020", "1", "0.008", "0.000", "2", "0.030"],
                 "clock_tap_gate_1": ["u_a.u_gate", "2", "0.020", "0", "0.000", "0.004", "1", "0.010"]}
    failures = 0
    for case, (code, text) in expected.items():
        folder = os.path.join(args.out, "selftest", case)
        inputs = os.path.join(folder, "inputs")
        os.makedirs(os.path.join(inputs, "power"), exist_ok=True)
        missing = []
        if os.path.exists(os.path.join(CASES, case, "missing.txt")):
            with open(os.path.join(CASES, case, "missing.txt")) as stream:
                missing = stream.read().split()
        for name in CASE_FILES:
            source = os.path.join(CASES, case, name)
            if not os.path.exists(source):
                source = os.path.join(CASES, "good", name)
            target = os.path.join(inputs, name)
            if os.path.exists(target):
                os.remove(target)
            if name not in missing:
                shutil.copyfile(source, target)
        command = [sys.executable, os.path.abspath(__file__), "--signoff-out", inputs,
                   "--def", os.path.join(inputs, "final.def"), "--out", folder]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and hit
        if case == "good" and right:
            for tap, values in good_rows.items():
                line = next((line for line in result.stdout.splitlines() if line.startswith(tap + " ")), "")
                right = right and line.split()[1:9] == values
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[-1].strip() if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-out", help="a sign-off run's folder with power/instances.tsv and report.json")
    parser.add_argument("--def", dest="def_path", help="the final DEF that the run signed off")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "clock_power"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "clock power self-test" if args.selftest else "clock power"
    try:
        if args.selftest:
            failures, checks = selftest(args)
            if failures:
                print(f"FAIL {what}: {failures} of {checks} cases")
                return 1
            print(f"PASS {what}: {checks} cases")
            return 0
        if not args.signoff_out or not args.def_path:
            raise Failed("--signoff-out and --def are needed")
        count = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    print(f"PASS {what}: {count} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
