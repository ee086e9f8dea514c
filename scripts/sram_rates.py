#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "sram_rates")
SAMPLE_CYCLES = 32                # one sample every 32 clk cycles at 3.84 MS/s
FILL_SHARE = 0.9                  # of the window's sample periods; the hop and the guard take about five
ROUNDING = 0.5                    # accesses, for a window edge that cuts a cycle
REPRODUCED = 0.01                 # of an SRAM's internal power, for the figure by hand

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
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w" or "internal_w" not in header:
            raise Failed(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Failed(f"{path}:{number}: unreadable line: {line.strip()}")
            if words[0].endswith(".u_macro"):
                try:
                    internal, total = float(words[header.index("internal_w")]) * 1000, float(words[-1]) * 1000
                except ValueError:
                    raise Failed(f"{path}:{number}: unreadable line: {line.strip()}")
                instances[words[0][:-len(".u_macro")]] = (words[1], internal, total)
    return instances


def read_counts(path):
    if not os.path.exists(path):
        raise Failed(f"no SRAM access counts at {path}")
    try:
        with open(path) as stream:
            found = json.load(stream)
        counts = {}
        for entry in found["ports"]:
            states = {state: int(edges) for state, edges in entry["states"].items()}
            if any(len(state) != 3 or set(state) - set("01") or edges < 0 for state, edges in states.items()):
                raise ValueError(f"a state of {entry['instance']} port {entry['port']}")
            counts[(entry["instance"], entry["port"])] = states
        window = (float(found["from_ns"]), float(found["to_ns"]))
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Failed(f"{path}: unreadable counts ({type(error).__name__}: {error})")
    if found.get("state_order") != "men wen ren":
        raise Failed(f"{path}: states not given as men wen ren")
    return counts, window, found.get("test", "?")


# The goal on sign-off's power figure and the window start of a load, from
# its file in signoff/power/.
def read_goal(path):
    if not os.path.exists(path):
        raise Failed(f"no power window file at {path}")
    with open(path, "rb") as stream:
        try:
            window = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise Failed(f"{path}: {error}")
    goals = [goal["max"] for goal in window.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    start = window.get("power", {}).get("from_ns")
    if len(goals) != 1 or not isinstance(start, (int, float)):
        raise Failed(f"{path}: expected one power_mw goal with a max and a fixed from_ns")
    return float(goals[0]), float(start)


# LIBERTY
# Every internal_power group of each pin of the SRAM Liberty copies that the
# power run read, as (when, rise pJ, fall pJ). A bus's pin group covers each
# of its bits.

def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Failed("unbalanced braces in a Liberty file")


def scalar(block, kind):
    found = re.search(rf'{kind}\s*\(\s*"?scalar"?\s*\)\s*\{{\s*values\s*\(\s*"?([-+0-9.eE]+)', block)
    return float(found[1]) if found else 0.0


def read_liberty(folder):
    names = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name)) \
        if os.path.isdir(folder) else []
    if not names:
        raise Failed(f"no SRAM Liberty in {folder}")
    cells = {}
    for name in names:
        with open(os.path.join(folder, name)) as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        for cell in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            body = text[cell.end():closing_brace(text, cell.end() - 1)]
            pins = cells.setdefault(cell[1], {})
            for found in re.finditer(r"\bpin\s*\(\s*([A-Z_]+)(?:\[(\d+):(\d+)\])?\s*\)\s*\{", body):
                block = body[found.end():closing_brace(body, found.end() - 1)]
                groups = []
                for group in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", block):
                    inner = block[group.end():closing_brace(block, group.end() - 1)]
                    when = re.search(r'\bwhen\s*:\s*"([^"]*)"', inner)
                    groups.append((when[1] if when else None, scalar(inner, "rise_power"), scalar(inner, "fall_power")))
                if not groups:
                    continue
                bits = range(int(found[3]), int(found[2]) + 1) if found[2] else [None]
                for bit in bits:
                    pins[found[1] if bit is None else f"{found[1]}[{bit}]"] = groups
    for cell, pins in cells.items():
        for port in "AB":
            if f"{port}_CLK" in pins and (clock_energy(pins, port, True, False, True) is None
                                          or clock_energy(pins, port, True, True, False) is None):
                raise Failed(f"no read or write energy on {port}_CLK of {cell}")
    return cells


# Energy of one edge at a clock pin, in pJ, in the state with the memory,
# write and read enables as given; None where the Liberty lists no such state.
def clock_energy(pins, port, memory, write, read):
    wanted = {f"{port}_MEN": memory, f"{port}_WEN": write, f"{port}_REN": read}
    for when, rise, fall in pins[f"{port}_CLK"]:
        if when is not None and literals(when) == wanted:
            return rise + fall
    return None


def literals(when):
    if "|" in when or "^" in when:
        raise Failed(f"a when condition that is not a product of pins: {when}")
    found = {}
    for word in when.replace("(", " ").replace(")", " ").replace("*", "&").split("&"):
        word = word.strip()
        if word:
            found[word.lstrip("!").strip()] = not word.startswith("!")
    return found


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


# POWER BY HAND
# The power engine weights each internal_power group with the product of the
# duties of the pins in its when condition, and each clock pin's groups with
# its edge rate. That treats the enables as independent of each other and of
# the clock edges, which they are not: a read has the memory and read enables
# high together, and a gated clock has edges only while its unit works. The
# engine's figure is rebuilt here that way, then again with each clock pin's
# energy taken from the counted accesses.

def combined_mw(pins, activity, instance):
    by_pin = {}
    for name, groups in pins.items():
        rate, _ = pin(activity, instance, name)
        power = 0.0
        for when, rise, fall in groups:
            share = 1.0
            for literal, high in (literals(when).items() if when else []):
                duty = pin(activity, instance, literal)[1]
                share *= duty if high else 1 - duty
            power += (rise + fall) / 2 * share * rate * 1e-9
        by_pin[name] = power
    return by_pin


def weighted(activity, instance, port, state, edges):
    share = 1.0
    for literal, high in zip(("MEN", "WEN", "REN"), state):
        duty = pin(activity, instance, f"{port}_{literal}")[1]
        share *= duty if high else 1 - duty
    return share * edges


# The enables' high time outside the accesses gives the state of the idle
# edges. Write and read enables count as independent there, which costs at
# most the few idle states' energy.
def counted_mw(pins, activity, instance, port, reads, writes, cycles, window_ns):
    clock_rate, _ = pin(activity, instance, f"{port}_CLK")
    edges = clock_rate * window_ns * 1e-9 / 2
    accesses = reads + writes
    idle = max(edges - accesses, 0.0)
    idle_high = {}
    for name, during in (("WEN", writes), ("REN", reads)):
        _, high = pin(activity, instance, f"{port}_{name}")
        idle_high[name] = min(max((high * cycles - during) / (cycles - accesses), 0.0), 1.0) \
            if cycles > accesses else 0.0
    energy = 0.0
    for write in (False, True):
        for read in (False, True):
            share = (idle_high["WEN"] if write else 1 - idle_high["WEN"]) * \
                (idle_high["REN"] if read else 1 - idle_high["REN"])
            energy += share * (clock_energy(pins, port, False, write, read) or 0.0)
    total = reads * clock_energy(pins, port, True, False, True) + writes * clock_energy(pins, port, True, True, False) \
        + idle * energy
    return total / window_ns


def run(args):
    activity = read_activity(os.path.join(args.signoff_out, "activity", "activity.tcl"))
    figures = read_report(os.path.join(args.signoff_out, "report.json"))
    instances = read_instances(os.path.join(args.signoff_out, "power", "instances.tsv"))
    cells = read_liberty(os.path.join(args.signoff_out, "power"))
    period = args.period_ns or clock_period(os.path.join(ROOT, "design.json"))
    if args.counts:
        return run_counted(args, activity, figures, instances, cells, period)
    window_ns = figures["workload_ns"]
    cycles = window_ns / period
    fill = int(FILL_SHARE * cycles / SAMPLE_CYCLES)
    print(f"window {window_ns:.1f} ns, {cycles:.0f} clk cycles at {period} ns")

    # ACCESSES
    failures = []
    estimate = 0.0
    counted = {}
    for instance, port, reads_needed, writes_needed, job in BUSY:
        if instance not in instances or instances[instance][0] not in cells:
            raise Failed(f"no power or Liberty for {instance}")
        pins = cells[instances[instance][0]]
        if f"{port}_CLK" not in pins:
            raise Failed(f"no access energy for {instance} port {port}")
        reads, writes = count(activity, instance, port, cycles, window_ns)
        access_mw = (reads * clock_energy(pins, port, True, False, True)
                     + writes * clock_energy(pins, port, True, True, False)) / window_ns
        estimate += access_mw
        counted[instance] = counted.get(instance, 0.0) + counted_mw(pins, activity, instance, port, reads, writes,
                                                                    cycles, window_ns)
        edges = pin(activity, instance, f"{port}_CLK")[0] * window_ns * 1e-9 / 2
        engine_reads = weighted(activity, instance, port, (True, False, True), edges)
        engine_writes = weighted(activity, instance, port, (True, True, False), edges)
        if writes_needed == "fill":
            writes_needed = fill
        rate = (reads + writes) / cycles
        busy = reads >= reads_needed and writes >= writes_needed
        if not busy:
            failures.append(f"{instance} port {port}")
        print(f"{'PASS' if busy else 'FAIL'} {instance} port {port}: reads {reads}, writes {writes}, "
              f"{rate:.3f} a cycle, accesses {access_mw:.3f} mW; the power run weights {engine_reads:.1f} reads "
              f"and {engine_writes:.1f} writes on {edges:.0f} clock edges; "
              f"busy is reads {reads_needed}, writes {writes_needed} ({job})")

    # EACH SRAM
    run_sum = fixed_sum = 0.0
    stale = []
    for instance in sorted(counted):
        cell, internal, total = instances[instance]
        by_pin = combined_mw(cells[cell], activity, instance)
        by_hand = sum(by_pin.values())
        clock = sum(power for name, power in by_pin.items() if name.endswith("_CLK"))
        fixed = total - clock + counted[instance]
        run_sum += total
        fixed_sum += fixed
        same = abs(by_hand - internal) <= max(REPRODUCED * internal, 1e-6)
        if not same:
            stale.append(instance)
        print(f"{'PASS' if same else 'FAIL'} {instance}: power run {total:.3f} mW, internal {internal:.4f} mW "
              f"and {by_hand:.4f} mW by hand, clock pins {clock:.4f} mW; with the clock pins' energy from the "
              f"counted accesses {fixed:.3f} mW")

    total = figures["power_mw"]
    parts = ", ".join(f"{name} {figures[key]:.2f} mW ({100 * figures[key] / total:.1f}%)" for name, key in SPLIT)
    rest = total - sum(figures[key] for _, key in SPLIT)
    print(f"power {total:.2f} mW over the window: {parts}, other {rest:.2f} mW")
    print(f"SRAM accesses at the Liberty access energies: {estimate:.2f} mW, "
          f"against the power run's {figures['macro_power_mw']:.2f} mW")
    print(f"SRAMs with the counted accesses: {fixed_sum:.2f} mW against {run_sum:.2f} mW, "
          f"so the block draws {total - run_sum + fixed_sum:.2f} mW, not {total:.2f} mW")
    faults = []
    if failures:
        faults.append(f"{len(failures)} of {len(BUSY)} ports below their busy count")
    if stale:
        faults.append(f"the power run's internal power is not the Liberty and activity combined by hand for "
                      f"{len(stale)} of {len(counted)} SRAMs, so the counted figures do not correct it")
    return faults, f"{len(BUSY)} ports at their busy count, the power run of {len(counted)} SRAMs rebuilt by hand"


# COUNTED ACCESSES
# The same rebuild for a run whose accesses the simulator counted at every
# edge of each SRAM clock pin, by the state of the enables. Each clock pin's
# energy is then the sum over those states, idle edges included. The counts
# must come from the run that sign-off measured: over the same window, with
# each pin's edges and memory enable high time as in its activity.

# A state that the Liberty leaves out costs nothing, as in the power engine.
# The read and write states are always there (read_liberty).
def edge_energy(pins, port, state):
    return clock_energy(pins, port, *(bit == "1" for bit in state)) or 0.0


def run_counted(args, activity, figures, instances, cells, period):
    counts, counted_window, test = read_counts(args.counts)
    goal, goal_from = read_goal(args.goal)
    window_ns = figures["workload_ns"]
    cycles = window_ns / period
    span = counted_window[1] - counted_window[0]
    print(f"window {window_ns:.1f} ns, {cycles:.0f} clk cycles at {period} ns; "
          f"counts of test={test} from {counted_window[0]:.3f} to {counted_window[1]:.3f} ns")
    if abs(span - window_ns) > period or abs(counted_window[0] - goal_from) > period:
        raise Failed(f"the counts cover {counted_window[0]:.3f} to {counted_window[1]:.3f} ns, but the power run "
                     f"{window_ns:.3f} ns from {goal_from:.3f} ns")
    extra = sorted(f"{instance} port {port}" for instance, port in counts if instance not in instances)
    if extra:
        raise Failed(f"counts for SRAMs that the power run does not hold: {', '.join(extra)}")

    # EACH PORT
    other_run = []
    stale = []
    run_sum = fixed_sum = access_sum = 0.0
    for instance in sorted(instances):
        cell, internal, total = instances[instance]
        if cell not in cells:
            raise Failed(f"no Liberty for {instance} ({cell})")
        pins = cells[cell]
        counted_clock = 0.0
        for port in (port for port in "AB" if f"{port}_CLK" in pins):
            if (instance, port) not in counts:
                raise Failed(f"no count for {instance} port {port}")
            states = counts[(instance, port)]
            edges = sum(states.values())
            reads = states.get("101", 0)
            writes = states.get("110", 0) + states.get("111", 0)
            accesses = sum(number for state, number in states.items() if state[0] == "1")
            activity_edges = pin(activity, instance, f"{port}_CLK")[0] * window_ns * 1e-9 / 2
            enable_high = pin(activity, instance, f"{port}_MEN")[1] * cycles
            same = abs(edges - activity_edges) <= 2 * ROUNDING and abs(accesses - enable_high) <= 2 * ROUNDING
            if not same:
                other_run.append(f"{instance} port {port}")
            energy = sum(number * edge_energy(pins, port, state) for state, number in states.items())
            counted_clock += energy / window_ns
            access_sum += (reads * edge_energy(pins, port, "101") + writes * edge_energy(pins, port, "110")) / window_ns
            engine_reads = weighted(activity, instance, port, (True, False, True), activity_edges)
            engine_writes = weighted(activity, instance, port, (True, True, False), activity_edges)
            print(f"{'PASS' if same else 'FAIL'} {instance} port {port}: reads {reads}, writes {writes} on {edges} "
                  f"clock edges, {accesses} with the memory enable; the activity gives {activity_edges:.1f} edges "
                  f"and the memory enable high for {enable_high:.1f} cycles, and the power run weights "
                  f"{engine_reads:.1f} reads and {engine_writes:.1f} writes")

        # EACH SRAM
        by_pin = combined_mw(pins, activity, instance)
        by_hand = sum(by_pin.values())
        clock = sum(power for name, power in by_pin.items() if name.endswith("_CLK"))
        fixed = total - clock + counted_clock
        run_sum += total
        fixed_sum += fixed
        rebuilt = abs(by_hand - internal) <= max(REPRODUCED * internal, 1e-6)
        if not rebuilt:
            stale.append(instance)
        print(f"{'PASS' if rebuilt else 'FAIL'} {instance}: sign-off {total:.3f} mW, internal {internal:.4f} mW and "
              f"{by_hand:.4f} mW by hand, clock pins {clock:.4f} mW; with the clock pins' energy from the counted "
              f"edges {fixed:.3f} mW")

    # TOTALS
    total = figures["power_mw"]
    counted_total = total - run_sum + fixed_sum
    print(f"SRAM accesses at the Liberty access energies: {access_sum:.3f} mW, "
          f"against the power run's {figures['macro_power_mw']:.3f} mW for the SRAMs")
    print(f"SRAMs with the counted edges: {fixed_sum:.3f} mW against sign-off's {run_sum:.3f} mW")
    print(f"total of test={test}: sign-off {total:.3f} mW, with the counted SRAM edges {counted_total:.3f} mW")
    if counted_total > goal:
        print(f"OVER GOAL: with the counted SRAM accesses the block draws {counted_total:.3f} mW, "
              f"{counted_total - goal:.3f} mW over the {goal:.1f} mW goal, which is judged on sign-off's "
              f"{total:.3f} mW")
    else:
        print(f"With the counted SRAM accesses the block draws {counted_total:.3f} mW, {goal - counted_total:.3f} mW "
              f"under the {goal:.1f} mW goal, which is judged on sign-off's {total:.3f} mW")
    faults = []
    if other_run:
        faults.append(f"the counts of {len(other_run)} ports differ from the power run's activity, so they "
                      "come from another run")
    if stale:
        faults.append(f"the power run's internal power is not the Liberty and activity combined by hand for "
                      f"{len(stale)} of {len(instances)} SRAMs, so the counted figures do not correct it")
    return faults, f"{len(counts)} counted ports, the power run of {len(instances)} SRAMs rebuilt by hand"


# SELF-TEST
# A window with every port at its busy count passes. Copies with an idle input
# buffer, an unreadable activity line, a missing pin and a missing report must
# fail, and so must one whose power run counts the accesses of u_outbuf1, as a
# mended power engine would. With counts, the good window passes and must say
# that it is over the case's goal, while counts that lack a port or differ
# from the activity, a missing or unreadable counts file and the stale run
# must fail.

def selftest(args):
    counts = os.path.join(CASES, "counts")
    expected = {"good": (0, "PASS SRAM rates"), "idle": (1, "FAIL u_in_buffer.u_inbuf1 port A"),
                "unparsed": (1, "unreadable line"), "no_pin": (1, "no activity for"),
                "no_report": (1, "no sign-off report"), "stale": (1, "FAIL u_out_buffer.u_outbuf1: power run"),
                "counted": (0, "the block draws 38.401 mW, 2.401 mW over the 36.0 mW goal"),
                "no_count": (1, "no count for u_fft.u_banks.u_bank0 port B"),
                "other_run": (1, "FAIL u_in_buffer.u_inbuf0 port A"),
                "no_counts": (1, "no SRAM access counts at"),
                "unreadable_counts": (1, "unreadable counts"),
                "counted_stale": (1, "FAIL u_out_buffer.u_outbuf1: sign-off")}
    counted = {"counted": ("good", "good.json"), "no_count": ("good", "no_port.json"),
               "other_run": ("good", "other_run.json"), "no_counts": ("good", "missing.json"),
               "unreadable_counts": ("good", "unreadable.json"),
               "counted_stale": ("stale", "good.json")}
    failures = 0
    for case, (code, text) in expected.items():
        folder, counts_file = counted.get(case, (case, None))
        command = [sys.executable, os.path.abspath(__file__), "--signoff-out", os.path.join(CASES, folder)]
        if counts_file:
            command += ["--counts", os.path.join(counts, counts_file), "--goal", os.path.join(counts, "goal.toml")]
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
    parser.add_argument("--counts", help="the SRAM access script's counts of the run, instead of the busy counts")
    parser.add_argument("--goal", default=os.path.join(ROOT, "signoff", "power", "lowload.toml"),
                        help="the power window file with the goal and window start of the counted run")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "SRAM rates self-test" if args.selftest else "SRAM rates"
    try:
        if args.selftest:
            failures, checks = selftest(args)
            faults = [f"{failures} of {checks} cases wrong"] if failures else []
        else:
            if not args.signoff_out:
                raise Failed("--signoff-out is needed")
            faults, checks = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    if faults:
        print(f"FAIL {what}: {'; '.join(faults)}")
        return 1
    print(f"PASS {what}: {checks} cases" if args.selftest else f"PASS {what}: {checks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
