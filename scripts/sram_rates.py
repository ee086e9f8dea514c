#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "sram_rates")
SAMPLE_CYCLES = 32                # one sample every 32 clk cycles at 3.84 MS/s
FILL_SHARE = 0.9                  # of the window's sample periods; the hop and the guard take about five
ROUNDING = 0.5                    # accesses, for a window edge that cuts a cycle

# BUSY COUNTS
# What each SRAM port does in the peak window of the 256-point workload: the
# retune after a CRS symbol, which the window follows from the hop to the last
# beat of that symbol. "fill" asks for a write at every sample period.
# instance, port, reads, writes, job
BUSY = [
    ("u_hop_ctrl.u_state0", "A", 1, 1, "write-back and restore at the hop"),
    ("u_hop_ctrl.u_state1", "A", 1, 1, "write-back and restore at the hop"),
    ("u_in_buffer.u_inbuf0", "A", 0, "fill", "written at every sample of the new dwell"),
    ("u_in_buffer.u_inbuf1", "A", 259, 0, "CRS symbol read once by the realigner, N + 3 words"),
    ("u_fft.u_banks.u_bank0", "A", 512, 0, "half the 1,024 issue cycles, one butterfly"),
    ("u_fft.u_banks.u_bank0", "B", 0, 576, "64 words of the load and half the issue cycles"),
    ("u_fft.u_banks.u_bank1", "A", 512, 0, "half the 1,024 issue cycles, one butterfly"),
    ("u_fft.u_banks.u_bank1", "B", 0, 576, "64 words of the load and half the issue cycles"),
    ("u_fft.u_banks.u_bank2", "A", 512, 0, "half the 1,024 issue cycles, one butterfly"),
    ("u_fft.u_banks.u_bank2", "B", 0, 576, "64 words of the load and half the issue cycles"),
    ("u_fft.u_banks.u_bank3", "A", 512, 0, "half the 1,024 issue cycles, one butterfly"),
    ("u_fft.u_banks.u_bank3", "B", 0, 576, "64 words of the load and half the issue cycles"),
    ("u_demapper.u_est0", "A", 30, 30, "a read and a write for each of the 30 port 0 pilots"),
    ("u_demapper.u_est1", "A", 30, 30, "a read and a write for each of the 30 port 1 pilots"),
    # Two beats of the held packet wait in the output registers before the
    # window opens, so four of its 180 reads fall before it.
    ("u_out_buffer.u_outbuf0", "A", 176, 0, "held packet read out, 90 beats less the two waiting"),
    ("u_out_buffer.u_outbuf1", "A", 180, 180, "CRS symbol written by the demapper and read out"),
]

ENERGY = re.compile(r'when\s*:\s*"(?P<when>[^"]*)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*'
                    r'values\s*\(\s*(?P<value>[-+0-9.eE]+)\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<high>\S+)\}$')
SPLIT = [("SRAMs", "macro_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
         ("combinational", "combinational_power_mw")]


class Failed(Exception):
    pass


# INPUTS

def read_activity(path):
    if not os.path.exists(path):
        raise Failed(f"no activity at {path}")
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()}")
            try:
                rate, high = float(found["rate"]), float(found["high"])
            except ValueError:
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()}")
            if rate < 0 or not 0 <= high <= 1:
                raise Failed(f"{path}:{number}: activity out of range: {line.strip()}")
            pins[found["pin"].replace("\\", "")] = (rate, high)
    return pins


def read_report(path):
    if not os.path.exists(path):
        raise Failed(f"no sign-off report at {path}")
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    needed = ["workload_ns", "power_mw"] + [key for _, key in SPLIT]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Failed(f"{path} lacks the power figures {', '.join(missing)}")
    return figures


def read_instances(path):
    if not os.path.exists(path):
        raise Failed(f"no instance power table at {path}")
    power = {}
    masters = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise Failed(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()}")
            if words[0].endswith(".u_macro"):
                power[words[0][:-len(".u_macro")]] = float(words[-1]) * 1000
                masters[words[0][:-len(".u_macro")]] = words[1]
    return power, masters


# Energy of one access at the clock pin, in pJ, from the SRAM Liberty copies
# that the power run read: the state with the memory and write enables high
# and the read enable low, and the state with the memory and read enables high.
def read_energies(folder):
    names = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name)) \
        if os.path.isdir(folder) else []
    if not names:
        raise Failed(f"no SRAM Liberty in {folder}")
    energies = {}
    for name in names:
        with open(os.path.join(folder, name)) as stream:
            text = stream.read()
        cells = list(re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        if not cells:
            raise Failed(f"{name}: no cell")
        for index, cell in enumerate(cells):
            body = text[cell.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            for port in "AB":
                start = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)", body)
                if not start:
                    continue
                end = re.compile(r"\bpin\s*\(").search(body, start.end())
                block = body[start.end():end.start() if end else len(body)]
                states = {found["when"].replace(" ", ""): float(found["value"]) for found in ENERGY.finditer(block)}
                write = states.get(f"{port}_MEN&{port}_WEN&!{port}_REN")
                read = states.get(f"{port}_MEN&!{port}_WEN&{port}_REN")
                if write is None or read is None:
                    raise Failed(f"{name}: no read or write energy on {port}_CLK of {cell[1]}")
                energies[(cell[1], port)] = (read, write)
    return energies


def clock_period(path):
    with open(path) as stream:
        return float(json.load(stream)["clocks"][0]["period_ns"])


# COUNTS
# A port's accesses are the cycles in which its memory enable is high. The
# wrappers raise the write enable only together with the memory enable, so a
# write is a cycle with the write enable high, and a read any other access.

def pin(pins, instance, name):
    key = f"{instance}.u_macro.{name}"
    if key not in pins:
        raise Failed(f"no activity for {key}")
    return pins[key]


def count(pins, instance, port, cycles, window_ns):
    clock_rate, _ = pin(pins, instance, f"{port}_CLK")
    _, enable_high = pin(pins, instance, f"{port}_MEN")
    write_rate, write_high = pin(pins, instance, f"{port}_WEN")
    read_rate, read_high = pin(pins, instance, f"{port}_REN")
    accesses = enable_high * cycles
    edges = clock_rate * window_ns * 1e-9 / 2
    if accesses > edges + ROUNDING:
        raise Failed(f"{instance} port {port}: enable high for {accesses:.1f} cycles but only "
                     f"{edges:.1f} clock edges, so cycles are not accesses")
    if write_rate == 0:
        writes = accesses if write_high == 1 else 0.0
    elif write_high <= enable_high + ROUNDING / cycles:
        writes = write_high * cycles
    else:
        raise Failed(f"{instance} port {port}: write enable high longer than the memory enable")
    reads = accesses - writes
    if read_rate == 0 and read_high == 0 and reads > ROUNDING:
        raise Failed(f"{instance} port {port}: {reads:.1f} accesses with the read enable held low")
    return round(reads), round(writes)


def run(args):
    pins = read_activity(os.path.join(args.signoff_out, "activity", "activity.tcl"))
    figures = read_report(os.path.join(args.signoff_out, "report.json"))
    power, masters = read_instances(os.path.join(args.signoff_out, "power", "instances.tsv"))
    energies = read_energies(os.path.join(args.signoff_out, "power"))
    period = args.period_ns or clock_period(os.path.join(ROOT, "design.json"))
    window_ns = figures["workload_ns"]
    cycles = window_ns / period
    fill = int(FILL_SHARE * cycles / SAMPLE_CYCLES)
    print(f"window {window_ns:.1f} ns, {cycles:.0f} clk cycles at {period} ns")

    failures = 0
    estimate = 0.0
    for instance, port, reads_needed, writes_needed, job in BUSY:
        reads, writes = count(pins, instance, port, cycles, window_ns)
        if (masters.get(instance), port) not in energies:
            raise Failed(f"no access energy for {instance} port {port}")
        read_energy, write_energy = energies[(masters[instance], port)]
        access_mw = (reads * read_energy + writes * write_energy) / window_ns
        estimate += access_mw
        if writes_needed == "fill":
            writes_needed = fill
        rate = (reads + writes) / cycles
        busy = reads >= reads_needed and writes >= writes_needed
        failures += 0 if busy else 1
        share = f", power run {power[instance]:.3f} mW" if port == "A" and instance in power else ""
        print(f"{'PASS' if busy else 'FAIL'} {instance} port {port}: reads {reads}, writes {writes}, "
              f"{rate:.3f} a cycle, accesses {access_mw:.3f} mW{share}; "
              f"busy is reads {reads_needed}, writes {writes_needed} ({job})")

    total = figures["power_mw"]
    parts = ", ".join(f"{name} {figures[key]:.2f} mW ({100 * figures[key] / total:.1f}%)" for name, key in SPLIT)
    rest = total - sum(figures[key] for _, key in SPLIT)
    print(f"power {total:.2f} mW over the window: {parts}, other {rest:.2f} mW")
    print(f"SRAM accesses at the Liberty access energies: {estimate:.2f} mW, "
          f"against the power run's {figures['macro_power_mw']:.2f} mW")
    return failures, len(BUSY)


# SELF-TEST
# A window with every port at its busy count passes. Copies with an idle input
# buffer, an unreadable activity line, a missing pin and a missing report must
# fail.

def selftest(args):
    expected = {"good": (0, "PASS SRAM rates"), "idle": (1, "FAIL u_in_buffer.u_inbuf1 port A"),
                "unparsed": (1, "unreadable line"), "no_pin": (1, "no activity for"),
                "no_report": (1, "no sign-off report")}
    failures = 0
    for case, (code, text) in expected.items():
        command = [sys.executable, os.path.abspath(__file__), "--signoff-out", os.path.join(CASES, case)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and hit
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[0] if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-out", help="a sign-off run's folder with activity/, power/ and report.json")
    parser.add_argument("--period-ns", type=float, help="clk period; default: design.json's")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "SRAM rates self-test" if args.selftest else "SRAM rates"
    try:
        if args.selftest:
            failures, checks = selftest(args)
        else:
            if not args.signoff_out:
                raise Failed("--signoff-out is needed")
            failures, checks = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    if failures:
        print(f"FAIL {what}: {failures} of {checks} ports below their busy count")
        return 1
    print(f"PASS {what}: {checks} cases" if args.selftest else f"PASS {what}: {checks} ports at their busy count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
