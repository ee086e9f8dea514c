#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 50.0                  # shift clock, 20 MHz
EXTRA_CYCLES = 64                 # beyond load and unload, so a longer chain shows too
SIM_SECONDS = 3600
HELD = {"rst_n": 1, "reg_rst_n": 1, "scan_en": 1, "test_mode": 1}
CLOCKS = ("clk", "reg_clk")


class Failed(Exception):
    pass


# INPUTS

def read_chains(path):
    chains = {}
    if not os.path.exists(path):
        raise Failed(f"no chain list at {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit():
                raise Failed(f"{path}:{number}: not 'CHAIN CLOCK INSTANCE': {line.strip()}")
            chain, clock, instance = int(words[0]), words[1], re.sub(r"\\(.)", r"\1", words[2])
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if entry["clock"] != clock:
                raise Failed(f"{path}:{number}: chain {chain} on {clock} and {entry['clock']}")
            entry["flops"].append(instance)
    if not chains:
        raise Failed(f"{path} lists no chains")
    return chains


def read_ports(netlist, top):
    with open(netlist) as stream:
        text = stream.read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Failed(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return text, ports


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name[1:].rstrip()) if name.startswith("\\") else name


def read_spares(path):
    if not os.path.exists(path):
        raise Failed(f"no spare list at {path}")
    with open(path) as stream:
        return {line.split()[0] for line in stream if line.strip()}


# CLOCK GATES
# Each flop's clock is followed up through buffers, delay cells and clock
# gates to a clock port, which gives the gates in front of it.

CLOCK_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_slgcp_": ("CLK", "GCLK")}


def read_cells(text):
    cells = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                         text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)", body)}
        cells[plain_name(name)] = (master, pins)
    return cells


def gates_in_front(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for prefix, (input_pin, output_pin) in CLOCK_CELLS.items():
            if master.startswith(prefix) and output_pin in pins:
                drivers[pins[output_pin]] = (name, pins.get(input_pin), prefix == "sg13g2_slgcp_")
    fronts = {}
    for name, (master, pins) in cells.items():
        if "CLK" not in pins or master.startswith("sg13g2_slgcp_"):
            continue
        net, gates = pins["CLK"], []
        for _step in range(100):
            if net in CLOCKS:
                break
            if net not in drivers:
                raise Failed(f"the clock of {name} reaches net {net}, which no buffer, clock gate or clock port drives")
            driver, net, is_gate = drivers[net]
            if is_gate:
                gates.append(driver)
        else:
            raise Failed(f"the clock of {name} does not reach a clock port")
        fronts[name] = gates
    return fronts


def gate_coverage(fronts, chains, spares, cells):
    shifted = {flop for entry in chains.values() for flop in entry["flops"]}
    gates = {name for name, (master, _pins) in cells.items() if master.startswith("sg13g2_slgcp_")}
    behind = {gate: [] for gate in gates}
    for flop, front in fronts.items():
        for gate in front:
            behind[gate].append(flop)
    faults = []
    for gate in sorted(gates):
        missing = [flop for flop in behind[gate] if flop not in shifted and flop not in spares]
        if missing:
            faults.append(f"{gate} has {len(missing)} of its {len(behind[gate])} flops on no chain, {missing[0]} first")
        if not any(flop in shifted for flop in behind[gate]):
            faults.append(f"no shifted flop lies behind {gate}")
    covered = {gate for flop in shifted if flop in fronts for gate in fronts[flop]}
    gated = [flop for flop in shifted if fronts.get(flop)]
    spare_count = sum(1 for flop in spares if fronts.get(flop))
    fine = sum(1 for gate in covered if ".u_gate_" in gate)
    summary = (f"{len(covered)} of {len(gates)} clock gates ({fine} fine) lie in front of {len(gated)} of the "
               f"{len(shifted)} shifted flops, and every flop behind a gate is on a chain "
               f"({spare_count} spare flops aside)")
    return faults, summary, behind


# BENCH
# Every chain shifts the same number of cycles. A chain of L flops shows the
# bit presented before edge k at its output before edge k + L, so the first L
# samples are unknown and the rest repeat the pattern L cycles late. At the end
# each flop must hold the bit that its place in the chain gives.

def patterns(chains, cycles, seed):
    generator = random.Random(seed)
    return {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}


def write_bench(path, top, ports, chains, bits, cycles):
    width = max(chains) + 1
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, range_text) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text} {name};" if range_text else f"  {kind} {name};")
    lines += ["", f"  logic [{cycles - 1}:0] pattern [{width}];", "  int wrong = 0;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]
    lines += ["  initial begin"]
    for name, (direction, range_text) in ports.items():
        if direction == "input" and name not in CLOCKS and name != "scan_in":
            lines.append(f"    {name} = {HELD.get(name, 0)};")
    lines += [f"    {clock} = 0;" for clock in CLOCKS]
    lines.append("    scan_in = 0;")
    for chain in chains:
        text = "".join(str(bit) for bit in reversed(bits[chain]))
        lines.append(f"    pattern[{chain}] = {cycles}'b{text};")
    lines += [
        f"    for (int k = 0; k < {cycles}; k++) begin",
        f"      for (int c = 0; c < {width}; c++) scan_in[c] = pattern[c][k];",
        f"      #{PERIOD_NS * 0.4:g};",
        "      $display(\"SHIFT %0d %b\", k, scan_out);",
        f"      #{PERIOD_NS * 0.1:g};",
        "      " + " ".join(f"{clock} = 1;" for clock in CLOCKS),
        f"      #{PERIOD_NS * 0.5:g};",
        "      " + " ".join(f"{clock} = 0;" for clock in CLOCKS),
        "    end",
        f"    #{PERIOD_NS * 0.4:g};",
    ]
    for chain, entry in chains.items():
        for place, flop in enumerate(entry["flops"], 1):
            expected = bits[chain][cycles - place]
            reference = f"dut.{verilog_name(flop)}.Q"
            lines.append(f"    if ({reference} !== 1'b{expected}) begin")
            lines.append(f"      wrong++;")
            lines.append(f"      if (wrong <= 5) $display(\"ORDER chain {chain} place {place} {flop} "
                         f"holds %b, expected {expected}\", {reference});")
            lines.append("    end")
    lines += ["    $display(\"ORDER WRONG %0d\", wrong);", "    $display(\"SHIFT DONE\");", "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# RUN

def simulate(simulator, bench, netlist, log):
    command = shlex.split(simulator) + [netlist, bench]
    if not shutil.which(command[0]):
        raise Failed(f"simulator {command[0]} not found")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SIM_SECONDS, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failed(f"the simulation ran past {SIM_SECONDS} s; see {log}")
    with open(log) as stream:
        text = stream.read()
    if "SHIFT DONE" not in text or result.returncode != 0:
        raise Failed(f"the simulation ended early or with an error (exit {result.returncode}); see {log}")
    samples = {}
    for k, value in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", text, re.M):
        samples[int(k)] = value.lower()
    wrong = re.search(r"^ORDER WRONG (\d+)$", text, re.M)
    order_lines = re.findall(r"^ORDER chain .*$", text, re.M)
    return samples, int(wrong.group(1)), order_lines


# CHECKS

def measured_length(sample_bits, pattern, limit):
    for delay in range(limit):
        if all(sample_bits[k] == str(pattern[k - delay]) for k in range(delay, len(sample_bits))):
            return delay
    return None


def check_chain(chain, entry, samples, pattern, cycles, width):
    length = len(entry["flops"])
    column = width - 1 - chain
    sample_bits = [samples[k][column] for k in range(cycles)]
    unknown = [k for k in range(length, cycles) if sample_bits[k] not in "01"]
    if unknown:
        raise Failed(f"chain {chain} ({entry['clock']}): output unknown at cycle {unknown[0]} and "
                     f"{len(unknown) - 1} more, with {length} flops reported")
    known_early = [k for k in range(length) if sample_bits[k] in "01"]
    found = measured_length(sample_bits, pattern, cycles - EXTRA_CYCLES // 2)
    if found != length:
        shown = "no shift of the pattern" if found is None else f"{found} flops"
        raise Failed(f"chain {chain} ({entry['clock']}): {length} flops reported, the output matches {shown}")
    if known_early:
        raise Failed(f"chain {chain} ({entry['clock']}): a known bit at cycle {known_early[0]}, "
                     f"before the first loaded bit could arrive")
    return (f"chain {chain} ({entry['clock']}): {length} flops reported and measured, "
            f"all {cycles - length} shifted bits in order")


def run(netlist, chains_path, spares_path, simulator, work, top, seed):
    os.makedirs(work, exist_ok=True)
    chains = read_chains(chains_path)
    text, ports = read_ports(netlist, top)
    cells = read_cells(text)
    faults, summary, behind = gate_coverage(gates_in_front(cells), chains, read_spares(spares_path), cells)
    shifted = {flop: number for number, entry in chains.items() for flop in entry["flops"]}
    with open(os.path.join(work, "clock_gates.txt"), "w") as stream:
        stream.write("gate flops shifted chains\n")
        for gate in sorted(behind):
            numbers = sorted({shifted[flop] for flop in behind[gate] if flop in shifted})
            stream.write(f"{gate} {len(behind[gate])} {sum(flop in shifted for flop in behind[gate])} "
                         f"{','.join(map(str, numbers)) or '-'}\n")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode") + CLOCKS:
        if name not in ports:
            raise Failed(f"{top} has no port {name}")
    width = max(chains) + 1
    if sorted(chains) != list(range(width)):
        raise Failed(f"the chain list has chains {sorted(chains)}")
    cycles = 2 * max(len(entry["flops"]) for entry in chains.values()) + EXTRA_CYCLES
    bits = patterns(chains, cycles, seed)
    bench = os.path.join(work, "scan_shift_tb.sv")
    log = os.path.join(work, "scan_shift.log")
    write_bench(bench, top, ports, chains, bits, cycles)
    samples, wrong, order_lines = simulate(simulator, bench, os.path.abspath(netlist), log)
    if sorted(samples) != list(range(cycles)) or any(len(value) != width for value in samples.values()):
        raise Failed(f"the simulation printed {len(samples)} of {cycles} samples; see {log}")
    failures = 0
    for chain in sorted(chains):
        try:
            print(f"PASS {check_chain(chain, chains[chain], samples, bits[chain], cycles, width)}")
        except Failed as fault:
            print(f"FAIL {fault}")
            failures += 1
    flops = sum(len(entry["flops"]) for entry in chains.values())
    if wrong:
        print(f"FAIL order: {wrong} of {flops} flops hold another bit than their place in the list gives; "
              + "; ".join(line[len('ORDER '):] for line in order_lines[:3]))
        failures += 1
    else:
        print(f"PASS order: all {flops} flops hold the bit of their place in the chain list after {cycles} cycles")
    for fault in faults:
        print(f"FAIL clock gates: {fault}")
    if not faults:
        print(f"PASS clock gates: {summary}")
    return failures + (1 if faults else 0), len(chains) + 2


# SELF-TEST
# One copy of the netlist ties a flop's scan input low, another skips a flop,
# and a third ties low the test enable of a fine clock gate that sits behind a
# unit gate. Each must fail a chain that holds the flop or one behind the
# gate. The gate check must also fail on a chain list that has lost one flop
# behind that gate.

def reconnect(text, instance, pin, source):
    declaration = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance).strip()) + r"\s+\(", text, re.M)
    if not declaration:
        raise Failed(f"no instance {instance} in the netlist")
    start = declaration.end()
    match = re.compile(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, start, text.find(");", start) + 2)
    if not match:
        raise Failed(f"{instance} has no {pin} connection")
    return text[:match.start(1)] + source + text[match.end(1):], match.group(1)


def test_gate(fronts):
    nested = sorted({front[0] for front in fronts.values() if len(front) > 1 and ".u_gate_" in front[0]})
    if not nested:
        raise Failed("no fine clock gate behind another gate in the netlist")
    return nested[0]


def selftest(netlist, chains_path, spares_path, simulator, work, top, seed):
    os.makedirs(work, exist_ok=True)
    chains = read_chains(chains_path)
    text, _ports = read_ports(netlist, top)
    chain = sorted(chains)[len(chains) // 2]
    flops = chains[chain]["flops"]
    middle = len(flops) // 2
    tied, _ = reconnect(text, flops[middle], "SCD", "1'b0")
    skipped, _ = reconnect(text, flops[middle + 1], "SCD", reconnect(text, flops[middle], "SCD", "1'b0")[1])
    cells = read_cells(text)
    fronts = gates_in_front(cells)
    gate = test_gate(fronts)
    gated = [flop for flop, front in fronts.items() if gate in front]
    gate_chains = sorted({number for number, entry in chains.items() if set(entry["flops"]) & set(gated)})
    closed, _ = reconnect(text, gate, "SCE", "1'b0")
    cases = [("tied", tied, f"the scan input of {flops[middle]} tied low", [chain]),
             ("skipped", skipped, f"{flops[middle]} skipped", [chain]),
             ("closed", closed, f"the test enable of {gate} tied low", gate_chains)]
    failures = 0
    for name, broken_text, what, expected in cases:
        broken = os.path.join(work, f"broken_{name}.v")
        with open(broken, "w") as stream:
            stream.write(broken_text)
        command = [sys.executable, os.path.abspath(__file__), "--netlist", broken, "--chains", chains_path,
                   "--spares", spares_path, "--simulator", simulator, "--work", os.path.join(work, name),
                   "--top", top, "--seed", str(seed)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=SIM_SECONDS + 600)
        hit = [line for line in result.stdout.splitlines()
               if any(line.startswith(f"FAIL chain {number} ") for number in expected)]
        caught = result.returncode != 0 and hit
        print(f"{'PASS' if caught else 'FAIL'} self-test, {what}: "
              + (f"{len(hit)} of {len(expected)} chains fail, {hit[0][5:]}" if caught
                 else "not caught: " + (result.stdout.strip().splitlines() or ["no output"])[-1]))
        failures += 0 if caught else 1
        if caught:
            os.remove(broken)

    lost = next(flop for flop in chains[gate_chains[0]]["flops"] if flop in gated)
    short = {number: {"clock": entry["clock"], "flops": [flop for flop in entry["flops"] if flop != lost]}
             for number, entry in chains.items()}
    faults, _summary, _behind = gate_coverage(fronts, short, read_spares(spares_path), cells)
    caught = any(gate in fault for fault in faults)
    print(f"{'PASS' if caught else 'FAIL'} self-test, {lost} left off the chain list: "
          + (faults[0] if caught else "not caught"))
    failures += 0 if caught else 1
    return failures, len(cases) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "pnr", "scan_chains.txt"))
    parser.add_argument("--spares", default=os.path.join(ROOT, "build", "pnr", "spares.txt"))
    parser.add_argument("--simulator", required=True, help="command that compiles and runs Verilog files given after it")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "signoff_scripts", "scan_shift"))
    parser.add_argument("--top", default="tobago_dfe")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "scan shift self-test" if args.selftest else "scan shift simulation"
    try:
        if not os.path.exists(args.netlist):
            raise Failed(f"no netlist at {args.netlist}")
        step = selftest if args.selftest else run
        failures, checks = step(args.netlist, args.chains, args.spares, args.simulator, args.work, args.top, args.seed)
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
