#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "enable_duty")
PROBE = os.path.join("scripts", "enable_duty_probe.sv")
PROBE_SCOPE = "u_enable_duty_probe"
DUMP_SCOPE = "u_enable_duty_dump"
PROBE_SIGNALS = ("clk", "rst_n", "enable", "scan_en")
DUMP_SIGNALS = ("clk", "rst_n")
SIMULATION_TIMEOUT = 1800         # s


class Failed(Exception):
    pass


# NETLIST
# A flat gate-level netlist with named connections, as synthesis writes it.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\(\*|\*\)|\S")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]|\d+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        if not os.path.exists(path):
            raise Failed(f"no netlist at {path}")
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def fault(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise Failed(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fault("unexpected end")
        if expected is not None and token != expected:
            self.fault(f"expected '{expected}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.peek() is not None and self.peek() != token:
            self.position += 1
        self.take(token)

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.peek() == "(*":
                self.skip_to("*)")
                continue
            if modules:
                self.fault("a second module, but the netlist must be flat")
            self.take("module")
            modules += 1
            self.top = name_of(self.take())
            self.skip_to(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            raise Failed(f"{self.path}: no module")

    def statement(self):
        token = self.peek()
        if token == "(*":
            self.skip_to("*)")
        elif token in DECLARATIONS:
            self.declaration()
        elif token == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.fault("an assignment of unequal widths")
            for target, source in zip(left, right):
                if not CONSTANT.match(target) and not CONSTANT.match(source):
                    self.aliases[target] = source
        elif token is not None and re.match(r"\\|[A-Za-z_]", token):
            self.instance()
        else:
            self.fault("unreadable statement")

    def declaration(self):
        self.take()
        while self.peek() in DECLARATIONS or self.peek() == "signed":
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = name_of(self.take())
            if bounds:
                self.ranges[name] = bounds
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == "=":
                self.skip_to(";")
                return
            self.take(";")
            return

    # Bits of an expression, most significant first.
    def expression(self):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            return self.expression_list("}", opened=True)
        if CONSTANT.match(token):
            width = re.match(r"\d+", token)
            return ["const"] * (int(width.group()) if width and "'" in token else 1)
        if not re.match(r"\\|[A-Za-z_]", token):
            self.position -= 1
            self.fault("unreadable expression")
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression_list(self, closing, opened=False):
        if not opened:
            self.take("{")
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() == ",":
                self.take()
                continue
            self.take(closing)
            return bits

    def instance(self):
        master = name_of(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fault(f"instance {name} given twice")
        self.instances[name] = (master, pins)

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def loads(self):
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit == "const":
                        continue
                    label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    table.setdefault(self.net(bit), []).append((name, label))
        return table


# CLOCK LOADS
# A gate's bits are the flops and SRAM clock pins on its output, through
# buffers and inverters, up to the next gate.

def kind(master, pin):
    if "lgcp" in master:
        return {"CLK": "gate", "GCLK": "driver"}.get(pin, "other")
    if re.match(r"sg13g2_(buf|inv)_", master):
        return {"A": "buffer"}.get(pin, "driver" if pin in ("X", "Y") else "other")
    if re.match(r"sg13g2_s?df", master):
        return "flop" if pin == "CLK" else "other"
    if re.match(r"sg13g2_dl[hl]", master):
        return "flop" if pin in ("GATE", "GATE_N") else "other"
    if master.startswith("RM_") and pin.endswith("_CLK"):
        return "sram"
    return "other"


def trace(netlist, loads, root_net, root_name):
    flops, srams, gates = 0, 0, []
    pending = [root_net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master, pins = netlist.instances[inst]
            what = kind(master, pin)
            if what == "flop":
                flops += 1
            elif what == "sram":
                srams += 1
            elif what == "gate":
                gates.append(inst)
            elif what == "buffer":
                output = "X" if "X" in pins else "Y"
                if len(pins.get(output, [])) != 1:
                    raise Failed(f"{root_name}: buffer {inst} has no output on its clock path")
                pending.append(netlist.net(pins[output][0]))
            elif what != "driver":
                raise Failed(f"{root_name}: clock net {net} reaches pin {pin} of {inst} ({master}), "
                             "which is neither a register, an SRAM clock, a buffer nor a clock gate")
    return flops, srams, gates


def gates_behind(netlist, clock_ports):
    loads = netlist.loads()
    cells = {name: pins for name, (master, pins) in netlist.instances.items() if kind(master, "CLK") == "gate"}
    gates = {}
    for cell, pins in cells.items():
        if not cell.endswith(".u_cell"):
            raise Failed(f"clock gate cell {cell} stands outside a clock gate wrapper")
        if len(pins.get("GCLK", [])) != 1:
            raise Failed(f"clock gate cell {cell} has no output net")
        flops, srams, inner = trace(netlist, loads, netlist.net(pins["GCLK"][0]), cell)
        gates[cell[:-len(".u_cell")]] = {"flops": flops, "srams": srams, "inner": inner, "fed": None}
    ungated = {}
    for port in clock_ports:
        flops, srams, inner = trace(netlist, loads, netlist.net(port), port)
        ungated[port] = (flops, srams)
        for cell in inner:
            gates[cell[:-len(".u_cell")]]["fed"] = port
    for name, gate in gates.items():
        for cell in gate["inner"]:
            gates[cell[:-len(".u_cell")]]["fed"] = name
    lost = sorted(name for name, gate in gates.items() if gate["fed"] is None)
    if lost:
        raise Failed(f"clock gates reached from no clock port: {', '.join(lost[:5])}")
    return gates, ungated


# SIMULATION
# Each run dumps the inputs of every gate that the probe is bound into. The
# bench prints the peak window as figures.

def simulate(simulator, test, folder):
    vcd = os.path.join(folder, f"{test}.vcd")
    log = os.path.join(folder, f"{test}.log")
    for path in (vcd, log):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(simulator) + [PROBE, f"+test={test}", f"+enable_duty_vcd={os.path.abspath(vcd)}"]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"the simulation of test={test} ran past {SIMULATION_TIMEOUT} s")
        except OSError as error:
            raise Failed(f"the simulator did not start: {error}")
    if code != 0:
        raise Failed(f"the simulation of test={test} exited with {code}, see {log}")
    return vcd, log


def read_log(path, want_window):
    if not os.path.exists(path):
        raise Failed(f"no simulation log at {path}")
    figures = {}
    passed = False
    with open(path, errors="replace") as stream:
        for line in stream:
            found = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if found:
                try:
                    figures[found[1]] = float(found[2])
                except ValueError:
                    raise Failed(f"{path}: unreadable figure: {line.strip()}")
            passed |= line.startswith("BENCH PASS")
    if not passed:
        raise Failed(f"{path}: the bench did not pass")
    if not want_window:
        return None
    for figure in ("burst_from_ns", "burst_to_ns"):
        if figure not in figures:
            raise Failed(f"{path}: no {figure} figure")
    if figures["burst_to_ns"] <= figures["burst_from_ns"]:
        raise Failed(f"{path}: the window closes before it opens")
    return figures["burst_from_ns"], figures["burst_to_ns"]


# VCD
# Enable and scan_en are taken as they stood before the time step of the
# edge, which is what the gate's latch holds while the clock is low.

TIMESCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def vcd_header(stream, path):
    scope = []
    names = {}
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
            if len(body) < 4:
                raise Failed(f"{path}:{number}: unreadable variable")
            names[".".join(scope + [body[3]])] = body[2]
        elif keyword == "$timescale":
            found = re.fullmatch(r"(1|10|100)\s*([munpf]?s)", "".join(body))
            if not found:
                raise Failed(f"{path}:{number}: unreadable timescale {' '.join(body)}")
            unit = int(found[1]) * TIMESCALE[found[2]]
        elif keyword == "$enddefinitions":
            break
        elif not keyword.startswith("$"):
            raise Failed(f"{path}:{number}: unreadable line in the header")
    else:
        raise Failed(f"{path}: no end of definitions")
    if unit is None:
        raise Failed(f"{path}: no timescale")
    return names, unit, number


def vcd_signals(names, path):
    dumps = sorted({name.rsplit(".", 2)[0] for name in names if name.split(".")[-2:-1] == [DUMP_SCOPE]})
    if len(dumps) != 1:
        raise Failed(f"{path}: expected one {DUMP_SCOPE} scope, found {len(dumps)}")
    core = dumps[0]
    root = {}
    for signal in DUMP_SIGNALS:
        if f"{core}.{DUMP_SCOPE}.{signal}" not in names:
            raise Failed(f"{path}: no {signal} in {core}.{DUMP_SCOPE}")
        root[signal] = names[f"{core}.{DUMP_SCOPE}.{signal}"]
    gates = {}
    for name in names:
        parts = name.rsplit(".", 2)
        if len(parts) == 3 and parts[1] == PROBE_SCOPE:
            if not parts[0].startswith(core + "."):
                raise Failed(f"{path}: probe {parts[0]} stands outside the core {core}")
            gates.setdefault(parts[0][len(core) + 1:], {})[parts[2]] = names[name]
    for gate, signals in sorted(gates.items()):
        for signal in PROBE_SIGNALS:
            if signal not in signals:
                raise Failed(f"{path}: no {signal} for gate {gate}")
    return root, gates


# Counts the core's rising clk edges in the window and, for each gate, the
# rising edges of its own clock input at which enable is high and scan_en low.
# With no window the count runs from the release of the core reset to the end
# of the dump, and the reset may not be asserted again.
def count_edges(path, window_ns):
    if not os.path.exists(path):
        raise Failed(f"no dump at {path}")
    with open(path) as stream:
        names, unit, number = vcd_header(stream, path)
        root, gates = vcd_signals(names, path)
        if window_ns:
            start, end = (round(value * 1e-9 / unit) for value in window_ns)
        else:
            start, end = None, None
        clocks = {root["clk"]} | {signals["clk"] for signals in gates.values()}
        by_clock = {}
        for gate, signals in gates.items():
            by_clock.setdefault(signals["clk"], []).append((gate, signals["enable"], signals["scan_en"]))
        values = {}
        passed = dict.fromkeys(gates, 0)
        edges = 0
        first_edge = None
        time = None
        changes = []
        last = 0

        def settle(now):
            nonlocal edges, start, first_edge
            reset = values.get(root["rst_n"])
            opened = start is not None and (now > start if window_ns is None else now >= start)
            inside = opened and (end is None or now < end)
            for identifier, value in changes:
                old = values.get(identifier)
                if identifier == root["rst_n"]:
                    if window_ns is None and start is None and old == "0" and value == "1":
                        start = now
                    elif inside and value != "1":
                        raise Failed(f"{path}: the core reset changes to {value} at {now * unit * 1e9:.3f} ns, "
                                     "inside the window")
                if identifier in clocks and inside:
                    if value not in "01":
                        raise Failed(f"{path}: clock {identifier} is {value} at {now * unit * 1e9:.3f} ns")
                    if old == "0" and value == "1":
                        if reset != "1":
                            raise Failed(f"{path}: the core is in reset at {now * unit * 1e9:.3f} ns")
                        if identifier == root["clk"]:
                            edges += 1
                            first_edge = now if first_edge is None else first_edge
                        for gate, enable, scan in by_clock.get(identifier, []):
                            state = values.get(enable, "x") + values.get(scan, "x")
                            if state not in ("00", "01", "10", "11"):
                                raise Failed(f"{path}: gate {gate} has enable, scan_en {state} at the edge "
                                             f"at {now * unit * 1e9:.3f} ns")
                            passed[gate] += state == "10"
            for identifier, value in changes:
                values[identifier] = value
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
            elif line[0] in "bBrR" and len(line.split()) == 2:
                if time is None:
                    raise Failed(f"{path}:{number}: a value before the first time")
                value, identifier = line.split()
                changes.append((identifier, value[1:].lower() if len(value) == 2 else "v"))
            else:
                raise Failed(f"{path}:{number}: unreadable line: {line[:60]}")
        if time is not None:
            settle(time)
    if start is None:
        raise Failed(f"{path}: the core reset is never released")
    if end is not None and last < end:
        raise Failed(f"{path}: the dump ends at {last * unit * 1e9:.3f} ns, before the window closes")
    if edges == 0:
        raise Failed(f"{path}: no clk edge in the window")
    window = (start * unit * 1e9, (end if end is not None else last) * unit * 1e9)
    return {gate: count / edges for gate, count in passed.items()}, edges, window


# TABLE

def write_table(rows, header_lines, folder):
    os.makedirs(folder, exist_ok=True)
    fields = ["gate", "unit", "flops", "sram_clock_pins", "peak_duty", "low_duty", "clock"]
    with open(os.path.join(folder, "enable_duty.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(fields)
        for row in rows:
            writer.writerow([row[0], row[1], row[2], row[3], f"{row[4]:.4f}", f"{row[5]:.4f}", row[6]])
    width = max(len(row[0]) for row in rows) + 2
    lines = list(header_lines)
    lines.append(f"{'gate':<{width}}{'unit':<16}{'flops':>7}{'SRAM clocks':>13}{'peak duty':>11}"
                 f"{'low duty':>10}  clock")
    for row in rows:
        lines.append(f"{row[0]:<{width}}{row[1]:<16}{row[2]:>7}{row[3]:>13}{row[4]:>11.3f}{row[5]:>10.3f}  {row[6]}")
    with open(os.path.join(folder, "enable_duty.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def run(args):
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    clock_ports = [clock["port"] for clock in design["clocks"]]
    period = args.period_ns or float(design["clocks"][0]["period_ns"])

    netlist = Netlist(args.netlist)
    gates, ungated = gates_behind(netlist, clock_ports)
    if not gates:
        raise Failed(f"{args.netlist}: no clock gate, so the table is empty")

    if args.simulator:
        os.makedirs(args.out, exist_ok=True)
        peak_vcd, peak_log = simulate(args.simulator, args.peak_test, args.out)
        low_vcd, low_log = simulate(args.simulator, args.low_test, args.out)
    else:
        peak_vcd, peak_log, low_vcd, low_log = args.peak_vcd, args.peak_log, args.low_vcd, args.low_log
        if not all((peak_vcd, peak_log, low_vcd, low_log)):
            raise Failed("--simulator, or all of --peak-vcd, --peak-log, --low-vcd and --low-log, is needed")

    window = read_log(peak_log, True)
    read_log(low_log, False)
    peak, peak_edges, peak_window = count_edges(peak_vcd, window)
    low, low_edges, low_window = count_edges(low_vcd, None)
    expected = (window[1] - window[0]) / period
    if abs(peak_edges - expected) > 1:
        raise Failed(f"{peak_edges} clk edges in a window of {expected:.1f} periods")

    for name, duties in (("peak run", peak), ("low-load run", low)):
        missing = sorted(set(gates) - set(duties))
        extra = sorted(set(duties) - set(gates))
        if missing:
            raise Failed(f"gates of the netlist not in the {name}: {', '.join(missing[:5])}")
        if extra:
            raise Failed(f"gates of the {name} not in the netlist: {', '.join(extra[:5])}")

    rows = []
    for name in sorted(gates):
        gate = gates[name]
        rows.append((name, name.split(".")[0], gate["flops"], gate["srams"], peak[name], low[name], gate["fed"]))
    header = [
        f"peak window of test={args.peak_test}: {peak_window[0]:.3f} to {peak_window[1]:.3f} ns, {peak_edges} clk edges",
        f"low load, test={args.low_test} from the core reset's release to the end: "
        f"{low_window[0]:.3f} to {low_window[1]:.3f} ns, {low_edges} clk edges",
    ]
    for line in write_table(rows, header, args.out):
        print(line)
    for port, (flops, srams) in ungated.items():
        print(f"ungated on {port}: {flops} flops, {srams} SRAM clock pins")
    print(f"behind gates: {sum(row[2] for row in rows)} flops, {sum(row[3] for row in rows)} SRAM clock pins")
    print(f"table in {os.path.join(args.out, 'enable_duty.txt')} and enable_duty.csv")
    return len(rows)


# SELF-TEST
# The good case holds two gates, one behind the other, with known duties.
# Each bad case replaces one of its files. One dump serves both runs.

CASE_FILES = {"netlist": "netlist.v", "peak_vcd": "peak.vcd", "peak_log": "peak.log",
              "low_vcd": "peak.vcd", "low_log": "low.log"}


def selftest(args):
    expected = {
        "good": (0, "PASS enable duty: 2 gates"),
        "no_window": (1, "no burst_to_ns figure"),
        "no_signal": (1, "no scan_en for gate u_a.u_gate"),
        "unparsed": (1, "unreadable line"),
        "unknown_enable": (1, "enable, scan_en x0"),
        "extra_gate": (1, "not in the peak run"),
        "stray_load": (1, "which is neither a register"),
        "empty": (1, "no clock gate"),
        "reset_again": (1, "the core reset changes"),
    }
    good_values = {"u_a.u_gate": (2, 1, "0.750", "0.800"), "u_b.u_lane.u_gate_x": (1, 0, "0.500", "0.400")}
    failures = 0
    for case, (code, text) in expected.items():
        command = [sys.executable, os.path.abspath(__file__), "--period-ns", "10",
                   "--out", os.path.join(args.out, "selftest", case)]
        for option, name in CASE_FILES.items():
            path = os.path.join(CASES, case, name)
            if not os.path.exists(path):
                path = os.path.join(CASES, "good", name)
            command += [f"--{option.replace('_', '-')}", path]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and hit
        if case == "good" and right:
            for gate, (flops, srams, peak, low) in good_values.items():
                line = next((line for line in result.stdout.splitlines() if line.startswith(gate + " ")), "")
                right = right and line.split()[2:6] == [str(flops), str(srams), peak, low]
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[-1].strip() if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "synth", "tobago_dfe.v"))
    parser.add_argument("--simulator", help="command that runs the bench on the RTL; the script adds "
                        "its probe, the test and the dump file")
    parser.add_argument("--peak-test", default="workload")
    parser.add_argument("--low-test", default="size128")
    parser.add_argument("--peak-vcd")
    parser.add_argument("--peak-log")
    parser.add_argument("--low-vcd")
    parser.add_argument("--low-log")
    parser.add_argument("--period-ns", type=float, help="clk period; default: design.json's")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "enable_duty"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "enable duty self-test" if args.selftest else "enable duty"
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
    print(f"PASS {what}: {count} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
