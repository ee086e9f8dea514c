#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_duty
from enable_duty import Failed, Netlist, kind

ROOT = enable_duty.ROOT
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "register_duty")
PROBE_MODULE = "register_duty_dump"
PROBE_SCOPE = "u_register_duty_dump"
FLOP_NAME = re.compile(r"(.+)\$_\w+_")
BIT_NAME = re.compile(r"((?:.*\.)?)([^.\[\]]+)((?:\[\d+\])*)")
SPARE_NAME = re.compile(r"spare_\d+_\d+_\w+")
POWER_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


# REGISTERS
# A group is one RTL variable, all its bits and array words together. Its
# bits are the netlist's flops, named by synthesis after the source bit.

class Group:
    def __init__(self, name):
        self.name = name
        self.unit = name.split(".")[0] if "." in name else "(top)"
        self.bits = []
        self.clocks = set()
        self.root = None
        self.places = []
        self.flops = 0
        self.power = 0.0
        self.loads = 0
        self.edges = 0
        self.unknown = False


def register_bit(instance):
    found = FLOP_NAME.fullmatch(instance)
    if not found:
        raise Failed(f"flop {instance} carries no RTL register name")
    return found[1]


def group_name(bit):
    found = BIT_NAME.fullmatch(bit)
    if not found:
        raise Failed(f"unreadable register bit {bit}")
    return found[1] + found[2]


# Every flop is clocked by the nearest clock gate wrapper above it, or by a
# clock port directly. A gate's root is the port at the top of its chain.
def flop_clocks(netlist, clock_ports):
    loads = netlist.loads()
    starts = {}
    for name, (master, pins) in netlist.instances.items():
        if kind(master, "CLK") == "gate":
            if not name.endswith(".u_cell"):
                raise Failed(f"clock gate cell {name} stands outside a clock gate wrapper")
            if len(pins.get("GCLK", [])) != 1:
                raise Failed(f"clock gate cell {name} has no output net")
            starts[name[:-len(".u_cell")]] = netlist.net(pins["GCLK"][0])
    for port in clock_ports:
        starts[port] = netlist.net(port)

    clocks = {}
    parent = {}
    for clock, root_net in starts.items():
        pending = [(root_net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master, pins = netlist.instances[inst]
                what = kind(master, pin)
                if what == "flop":
                    if inverted:
                        raise Failed(f"flop {inst} takes an inverted {clock}")
                    clocks[inst] = clock
                elif what == "gate":
                    parent[inst[:-len(".u_cell")]] = clock
                elif what == "buffer":
                    output = "X" if "X" in pins else "Y"
                    if len(pins.get(output, [])) != 1:
                        raise Failed(f"{clock}: buffer {inst} has no output on its clock path")
                    pending.append((netlist.net(pins[output][0]), inverted ^ (output == "Y")))
                elif what not in ("driver", "sram"):
                    raise Failed(f"{clock}: clock net {net} reaches pin {pin} of {inst} ({master}), "
                                 "which is neither a register, an SRAM clock, a buffer nor a clock gate")

    roots = {port: port for port in clock_ports}
    for gate in starts:
        chain = [gate]
        while chain[-1] not in roots:
            if chain[-1] not in parent or len(chain) > len(starts):
                raise Failed(f"clock gate {gate} is reached from no clock port")
            chain.append(parent[chain[-1]])
        roots[gate] = roots[chain[-1]]
    return clocks, roots


def read_groups(netlist_path, clock_ports):
    netlist = Netlist(netlist_path)
    clocks, roots = flop_clocks(netlist, clock_ports)
    groups = {}
    owner = {}
    for inst, (master, pins) in netlist.instances.items():
        if kind(master, "CLK") != "flop":
            continue
        if inst not in clocks:
            raise Failed(f"flop {inst} is clocked from no clock port")
        bit = register_bit(inst)
        if bit in owner:
            raise Failed(f"register bit {bit} has two flops")
        name = group_name(bit)
        group = groups.setdefault(name, Group(name))
        group.bits.append(bit)
        group.clocks.add(clocks[inst])
        owner[bit] = group
    if not groups:
        raise Failed(f"{netlist_path}: no flop")
    for group in groups.values():
        group_roots = {roots[clock] for clock in group.clocks}
        if len(group_roots) != 1:
            raise Failed(f"register {group.name} spans the clocks {', '.join(sorted(group_roots))}")
        group.root = group_roots.pop()
    return groups, owner


# SIMULATION
# The enable duty probe opens the dump and adds every clock gate's inputs.
# This script's own probe adds the clock ports and every register variable.

def write_probe(groups, top, clock_ports, path):
    variables = sorted(groups)
    lines = ["// Dump of every register, written by scripts/register_duty.py.", "",
             f"module {PROBE_MODULE} ("]
    lines += [f"  input logic {port}{',' if index < len(clock_ports) - 1 else ''}"
              for index, port in enumerate(clock_ports)]
    lines += [");", "", "  // Wait one step so that enable_duty_dump has opened the file.",
              "  initial begin", "    #0;", f"    $dumpvars(1, {PROBE_SCOPE});"]
    lines += [f"    $dumpvars(0, {variable});" for variable in variables]
    lines += ["  end", "", "endmodule", "",
              f"bind {top} {PROBE_MODULE} {PROBE_SCOPE} ("]
    lines += [f"  .{port} ({port}){',' if index < len(clock_ports) - 1 else ''}"
              for index, port in enumerate(clock_ports)]
    lines += [");"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def simulate(simulator, test, folder, probe):
    vcd = os.path.join(folder, f"{test}.vcd")
    log = os.path.join(folder, f"{test}.log")
    for path in (vcd, log):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(simulator) + [enable_duty.PROBE, os.path.abspath(probe), f"+test={test}",
                                        f"+enable_duty_vcd={os.path.abspath(vcd)}"]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=enable_duty.SIMULATION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"the simulation of test={test} ran past {enable_duty.SIMULATION_TIMEOUT} s")
        except OSError as error:
            raise Failed(f"the simulator did not start: {error}")
    if code != 0:
        raise Failed(f"the simulation of test={test} exited with {code}, see {log}")
    return vcd, log


# DUMP
# Each register bit is found as a one-bit variable of its own name, or as a
# bit of the vector that its name less the last index names.

class Variable:
    def __init__(self, identifier, width, msb, lsb):
        self.identifier = identifier
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, index):
        if self.msb is None:
            return 0 if index is None else None
        if index is None:
            return 0 if self.width == 1 else None
        if not min(self.msb, self.lsb) <= index <= max(self.msb, self.lsb):
            return None
        return self.msb - index if self.msb >= self.lsb else index - self.msb


def read_header(stream, path):
    scope = []
    variables = {}
    unit = None
    words = []
    number = 0
    for number, line in enumerate(stream, 1):
        words += line.split()
        if "$end" not in words:
            continue
        keyword, body = words[0], words[1:words.index("$end")]
        words = words[words.index("$end") + 1:]
        if keyword == "$scope":
            if len(body) != 2:
                raise Failed(f"{path}:{number}: unreadable scope")
            scope.append(body[1])
        elif keyword == "$upscope":
            if not scope:
                raise Failed(f"{path}:{number}: upscope above the top")
            scope.pop()
        elif keyword == "$var":
            if len(body) < 4 or not body[1].isdigit():
                raise Failed(f"{path}:{number}: unreadable variable")
            msb, lsb = None, None
            if len(body) > 4:
                found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", body[4])
                if not found:
                    raise Failed(f"{path}:{number}: unreadable range {body[4]}")
                msb = int(found[1])
                lsb = int(found[2]) if found[2] is not None else msb
                if abs(msb - lsb) + 1 != int(body[1]):
                    raise Failed(f"{path}:{number}: range {body[4]} of a {body[1]}-bit variable")
            variables[".".join(scope + [body[3]])] = Variable(body[2], int(body[1]), msb, lsb)
        elif keyword == "$timescale":
            found = re.fullmatch(r"(1|10|100)\s*([munpf]?s)", "".join(body))
            if not found:
                raise Failed(f"{path}:{number}: unreadable timescale {' '.join(body)}")
            unit = int(found[1]) * enable_duty.TIMESCALE[found[2]]
        elif keyword == "$enddefinitions":
            break
        elif not keyword.startswith("$"):
            raise Failed(f"{path}:{number}: unreadable line in the header")
    else:
        raise Failed(f"{path}: no end of definitions")
    if unit is None:
        raise Failed(f"{path}: no timescale")
    return variables, unit, number


def core_scope(variables, path):
    dumps = sorted({name.rsplit(".", 2)[0] for name in variables if name.split(".")[-2:-1] == [PROBE_SCOPE]})
    if len(dumps) != 1:
        raise Failed(f"{path}: expected one {PROBE_SCOPE} scope, found {len(dumps)}")
    return dumps[0]


def locate_bits(groups, variables, core, path):
    for group in groups.values():
        for bit in group.bits:
            place = None
            exact = variables.get(f"{core}.{bit}")
            if exact is not None:
                position = exact.position(None)
                if position is not None:
                    place = (exact.identifier, position)
            found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
            if place is None and found:
                vector = variables.get(f"{core}.{found[1]}")
                if vector is not None:
                    position = vector.position(int(found[2]))
                    if position is not None:
                        place = (vector.identifier, position)
            if place is None:
                raise Failed(f"{path}: register bit {bit} is not in the dump")
            group.places.append(place)


def widths_of(variables):
    widths = {}
    for variable in variables.values():
        if widths.setdefault(variable.identifier, variable.width) != variable.width:
            raise Failed(f"dump identifier {variable.identifier} stands for variables of two widths")
    return widths


def extend(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


# A group loads at an edge of its root clock when the value of its flop bits
# just before the next edge differs from the one just before this edge. Values
# are taken before the time step of each edge, so a flop that changes in the
# step of an edge belongs to that edge and not to the one before it.
def count_loads(path, groups, clock_ports):
    if not os.path.exists(path):
        raise Failed(f"no dump at {path}")
    with open(path) as stream:
        variables, unit, number = read_header(stream, path)
        core = core_scope(variables, path)
        clocks = {}
        for port in clock_ports:
            variable = variables.get(f"{core}.{PROBE_SCOPE}.{port}")
            if variable is None:
                raise Failed(f"{path}: no {port} in {core}.{PROBE_SCOPE}")
            clocks[variable.identifier] = port
        reset = variables.get(f"{core}.{enable_duty.DUMP_SCOPE}.rst_n")
        if reset is None:
            raise Failed(f"{path}: no rst_n in {core}.{enable_duty.DUMP_SCOPE}")
        reset = reset.identifier
        locate_bits(groups, variables, core, path)
        widths = widths_of(variables)

        watchers = {}
        by_clock = {port: [] for port in clock_ports}
        for group in groups.values():
            by_clock[group.root].append(group)
            for identifier, _ in group.places:
                watchers.setdefault(identifier, set()).add(group)
        values = {}
        snapshot = {}
        dirty = {port: set() for port in clock_ports}
        edges = dict.fromkeys(clock_ports, 0)
        start = None
        changes = []
        time = None
        last = 0

        def sample(group):
            return "".join(values.get(identifier, "x" * widths[identifier])[position]
                           for identifier, position in group.places)

        def compare(port):
            for group in dirty[port]:
                now_value = sample(group)
                if now_value != snapshot[group]:
                    group.loads += 1
                    snapshot[group] = now_value
            dirty[port].clear()

        def settle(now):
            nonlocal start
            for identifier, value in changes:
                if identifier == reset:
                    old = values.get(reset)
                    if start is None and old == "0" and value == "1":
                        start = now
                    elif start is not None and value != "1":
                        raise Failed(f"{path}: the core reset changes to {value} at "
                                     f"{now * unit * 1e9:.3f} ns, inside the window")
                port = clocks.get(identifier)
                if port and start is not None and now > start and values.get(identifier) == "0" and value == "1":
                    if edges[port]:
                        compare(port)
                    else:
                        for group in by_clock[port]:
                            snapshot[group] = sample(group)
                    edges[port] += 1
            for identifier, value in changes:
                values[identifier] = extend(value, widths.get(identifier, 1))
                for group in watchers.get(identifier, ()):
                    if edges[group.root]:
                        dirty[group.root].add(group)
            changes.clear()

        for number, line in enumerate(stream, number + 1):
            line = line.strip()
            if not line or line.startswith("$dump") or line == "$end":
                continue
            if line.startswith("#"):
                try:
                    now = int(line[1:])
                except ValueError:
                    raise Failed(f"{path}:{number}: unreadable time {line}")
                if time is not None:
                    if now < time:
                        raise Failed(f"{path}:{number}: time runs back")
                    settle(time)
                time = now
                last = now
            elif line[0] in "01xzXZ" and len(line) > 1 and " " not in line:
                if time is None:
                    raise Failed(f"{path}:{number}: a value before the first time")
                changes.append((line[1:], line[0].lower()))
            elif line[0] in "bB" and len(line.split()) == 2:
                if time is None:
                    raise Failed(f"{path}:{number}: a value before the first time")
                value, identifier = line.split()
                if not re.fullmatch(r"[01xzXZ]+", value[1:]):
                    raise Failed(f"{path}:{number}: unreadable value {value}")
                changes.append((identifier, value[1:].lower()))
            elif line[0] in "rR" and len(line.split()) == 2:
                continue
            else:
                raise Failed(f"{path}:{number}: unreadable line: {line[:60]}")
        if time is not None:
            settle(time)
        for port in clock_ports:
            if edges[port]:
                compare(port)
        for group in groups.values():
            group.unknown = bool(set(sample(group)) - set("01"))
    if start is None:
        raise Failed(f"{path}: the core reset is never released")
    for group in groups.values():
        if edges[group.root] == 0:
            raise Failed(f"{path}: no {group.root} edge in the window, which register {group.name} needs")
        group.edges = edges[group.root]
    return edges, (start * unit * 1e9, last * unit * 1e9)


# POWER
# Every flop of the sign-off table goes to its register group, except the
# spare flops that the layout adds.

def read_power(path, groups, owner):
    if not os.path.exists(path):
        raise Failed(f"no power table at {path}")
    spares = [0, 0.0]
    seen = set()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_FIELDS:
            raise Failed(f"{path}: the header is not {' '.join(POWER_FIELDS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_FIELDS):
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()[:60]}")
            inst, cell = fields[0], fields[1]
            try:
                total = float(fields[5])
            except ValueError:
                raise Failed(f"{path}:{number}: unreadable power {fields[5]}")
            if kind(cell, "CLK") != "flop":
                continue
            if SPARE_NAME.fullmatch(inst):
                spares[0] += 1
                spares[1] += total * 1e3
                continue
            found = FLOP_NAME.fullmatch(inst)
            group = owner.get(found[1]) if found else None
            if group is None:
                raise Failed(f"{path}:{number}: flop {inst} matches no register group")
            if found[1] in seen:
                raise Failed(f"{path}:{number}: register bit {found[1]} has a second flop")
            seen.add(found[1])
            group.flops += 1
            group.power += total * 1e3
    for group in sorted(groups.values(), key=lambda group: group.name):
        if group.flops == 0:
            raise Failed(f"register {group.name} has no flop in the power table")
        if group.flops != len(group.bits):
            missing = sorted(set(group.bits) - seen)
            raise Failed(f"register {group.name} has {group.flops} of its {len(group.bits)} flops in the power "
                         f"table, without {missing[0]}")
    return spares


# TABLES

GROUP_FIELDS = ["register", "unit", "bits", "clock", "loads", "cycles", "load_duty", "enable_duty", "power_mw",
                "unknown_at_end"]
UNIT_FIELDS = ["unit", "registers", "bits", "gated_bits", "bit_load_duty", "power_mw", "share"]


def group_rows(groups, passes):
    rows = []
    for group in sorted(groups.values(), key=lambda group: (-group.power, group.name)):
        gates = sorted(clock for clock in group.clocks if clock != group.root)
        enable = " ".join(f"{passes[gate] / group.edges:.4f}" for gate in gates) if gates else "-"
        rows.append([group.name, group.unit, len(group.bits), " ".join(sorted(group.clocks)), group.loads,
                     group.edges, group.loads / group.edges, enable, group.power, int(group.unknown)])
    return rows


def unit_rows(groups, spares):
    units = {}
    for group in groups.values():
        units.setdefault(group.unit, []).append(group)
    total = sum(group.power for group in groups.values()) + spares[1]
    rows = []
    for unit, members in units.items():
        bits = sum(len(group.bits) for group in members)
        gated = sum(len(group.bits) for group in members if group.clocks != {group.root})
        duty = sum(len(group.bits) * group.loads / group.edges for group in members) / bits
        power = sum(group.power for group in members)
        rows.append([unit, len(members), bits, gated, duty, power, power / total])
    rows.sort(key=lambda row: (-row[5], row[0]))
    register_bits = sum(row[2] for row in rows)
    total_row = ["total", sum(row[1] for row in rows), register_bits + spares[0], sum(row[3] for row in rows),
                 sum(row[2] * row[4] for row in rows) / register_bits, total, 1.0]
    if spares[0]:
        rows.append(["(spare flops)", None, spares[0], None, None, spares[1], spares[1] / total])
    return rows + [total_row]


# Spare flops have no register, so their register count, gating and duty
# are left blank.
def shown(value, form, blank="-"):
    return blank if value is None else form.format(value)


def write_tables(folder, header, groups, units):
    with open(os.path.join(folder, "register_duty.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(GROUP_FIELDS)
        for row in groups:
            writer.writerow(row[:6] + [f"{row[6]:.5f}", row[7].replace("-", ""), f"{row[8]:.5f}", row[9]])
    with open(os.path.join(folder, "register_units.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(UNIT_FIELDS)
        for row in units:
            writer.writerow([row[0], shown(row[1], "{}", ""), row[2], shown(row[3], "{}", ""),
                             shown(row[4], "{:.5f}", ""), f"{row[5]:.5f}", f"{row[6]:.4f}"])

    name_width = max(len(row[0]) for row in groups) + 2
    clock_width = max(len(row[3]) for row in groups) + 2
    lines = list(header) + [""]
    lines.append(f"{'register':<{name_width}}{'unit':<14}{'bits':>5}  {'clock':<{clock_width}}{'loads':>7}"
                 f"{'cycles':>8}{'load duty':>11}{'enable duty':>13}{'mW':>9}")
    for row in groups:
        lines.append(f"{row[0]:<{name_width}}{row[1]:<14}{row[2]:>5}  {row[3]:<{clock_width}}{row[4]:>7}"
                     f"{row[5]:>8}{row[6]:>11.4f}{row[7]:>13}{row[8]:>9.4f}{'  x' if row[9] else ''}")
    lines += ["", f"{'unit':<20}{'registers':>10}{'bits':>7}{'gated bits':>12}{'bit load duty':>15}"
              f"{'mW':>9}{'share':>8}"]
    for row in units:
        lines.append(f"{row[0]:<20}{shown(row[1], '{}'):>10}{row[2]:>7}{shown(row[3], '{}'):>12}"
                     f"{shown(row[4], '{:.4f}'):>15}{row[5]:>9.4f}{row[6]:>8.1%}")
    with open(os.path.join(folder, "register_duty.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def run(args):
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    clock_ports = [clock["port"] for clock in design["clocks"]]

    groups, owner = read_groups(args.netlist, clock_ports)
    if not os.path.exists(args.instances):
        raise Failed(f"no power table at {args.instances}")

    os.makedirs(args.out, exist_ok=True)
    if args.simulator:
        probe = os.path.join(args.out, "register_duty_probe.sv")
        write_probe(groups, design["top"], clock_ports, probe)
        vcd, log = simulate(args.simulator, args.test, args.out, probe)
    else:
        vcd, log = args.vcd, args.log
        if not vcd or not log:
            raise Failed("--simulator, or both of --vcd and --log, is needed")
    enable_duty.read_log(log, False)

    duties, gate_edges, _ = enable_duty.count_edges(vcd, None)
    edges, window = count_loads(vcd, groups, clock_ports)
    if gate_edges != edges[clock_ports[0]]:
        raise Failed(f"{edges[clock_ports[0]]} {clock_ports[0]} edges for the registers, "
                     f"but {gate_edges} for the clock gates")
    passes = {gate: round(duty * gate_edges) for gate, duty in duties.items()}
    for group in groups.values():
        for gate in group.clocks - {group.root}:
            if gate not in passes:
                raise Failed(f"clock gate {gate} of register {group.name} is not in the dump")
            if group.loads > passes[gate]:
                raise Failed(f"register {group.name} loads at {group.loads} edges, but its gate {gate} "
                             f"passes only {passes[gate]}")

    spares = read_power(args.instances, groups, owner)
    groups_table = group_rows(groups, passes)
    units_table = unit_rows(groups, spares)
    header = [f"test={args.test}, from the core reset's release to the end: {window[0]:.3f} to {window[1]:.3f} ns, "
              + ", ".join(f"{count} {port} edges" for port, count in edges.items()),
              f"power of each register's flops from {args.instances}",
              "load duty: share of the edges of the register's root clock at which any of its bits changes",
              "enable duty: share of the same edges that the register's own clock gate passes",
              "x: unknown bits at the end, so a load of one unknown value over another went uncounted; "
              "a register without reset starts unknown, and its first load counts"]
    lines = write_tables(args.out, header, groups_table, units_table)
    for line in lines:
        print(line)
    print(f"tables in {args.out}: register_duty.txt, register_duty.csv and register_units.csv")
    return len(groups_table)


# SELF-TEST
# The good case holds five registers: one behind a gate, one behind a second
# gate under the first, two on clk and one on reg_clk, and its power table
# has a spare flop. Each bad case replaces one of its files, or leaves out the
# files that its missing.txt names.

CASE_FILES = {"netlist": "netlist.v", "vcd": "run.vcd", "log": "run.log", "instances": "instances.tsv"}


def selftest(args):
    expected = {
        "good": (0, "PASS register duty: 5 registers"),
        "no_instances": (1, "no power table at"),
        "stray_flop": (1, "matches no register group"),
        "no_flop": (1, "has no flop in the power table"),
        "lost_bit": (1, "has 1 of its 2 flops in the power table"),
        "unparsed_power": (1, "unreadable line"),
        "not_dumped": (1, "is not in the dump"),
        "closed_gate": (1, "passes only"),
        "bench_failed": (1, "the bench did not pass"),
    }
    good_rows = {
        "u_a.count": ["u_a", "2", "u_a.u_gate", "2", "4", "0.5000", "0.7500", "0.0300"],
        "u_b.u_lane.flag": ["u_b", "1", "u_b.u_lane.u_gate_x", "1", "4", "0.2500", "0.2500", "0.0050"],
        "u_c.word": ["u_c", "3", "clk", "3", "4", "0.7500", "-", "0.0120"],
        "u_c.free": ["u_c", "1", "clk", "0", "4", "0.0000", "-", "0.0010"],
        "u_regs.ack": ["u_regs", "1", "reg_clk", "1", "2", "0.5000", "-", "0.0020"],
    }
    failures = 0
    for case, (code, text) in expected.items():
        missing = []
        if os.path.exists(os.path.join(CASES, case, "missing.txt")):
            with open(os.path.join(CASES, case, "missing.txt")) as stream:
                missing = stream.read().split()
        command = [sys.executable, os.path.abspath(__file__), "--out", os.path.join(args.out, "selftest", case)]
        for option, name in CASE_FILES.items():
            path = os.path.join(CASES, case, name)
            if not os.path.exists(path):
                path = os.path.join(CASES, "good", name)
            if name in missing:
                path = os.path.join(CASES, case, name)
            command += [f"--{option}", path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and bool(hit)
        if case == "good" and right:
            for register, values in good_rows.items():
                line = next((line for line in result.stdout.splitlines() if line.startswith(register + " ")), "")
                right = right and line.split()[1:] == values
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[-1].strip() if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "synth", "tobago_dfe.v"))
    parser.add_argument("--simulator", help="command that runs the bench on the RTL; the script adds the "
                        "enable duty probe, its own register probe, the test and the dump file")
    parser.add_argument("--test", default="size128")
    parser.add_argument("--vcd", help="a dump made earlier with both probes, instead of --simulator")
    parser.add_argument("--log", help="the log of that run")
    parser.add_argument("--instances", default=os.path.join(ROOT, "build", "signoff_lowload", "power",
                                                            "instances.tsv"),
                        help="a sign-off run's power table of every instance")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "register_duty"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "register duty self-test" if args.selftest else "register duty"
    try:
        if args.selftest:
            failures, checks = selftest(args)
            if failures:
                print(f"FAIL {what}: {failures} of {checks} cases")
                return 1
            print(f"PASS {what}: {checks} cases")
            return 0
        count = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    print(f"PASS {what}: {count} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
