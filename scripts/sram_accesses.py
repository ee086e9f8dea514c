#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_duty
from enable_duty import Failed

ROOT = enable_duty.ROOT
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "sram_accesses")
PROBE = os.path.join("scripts", "sram_access_probe.sv")
PROBES = {"u_sram_access_a": "A", "u_sram_access_b": "B"}
DUMP_SCOPE = "u_sram_access_dump"
PINS = ("clk", "men", "wen", "ren")


# SIMULATION
# The probe dumps the clock and enables at every SRAM port, as the macro
# model's pins see them, and the core's clk and rst_n.

def simulate(simulator, test, folder):
    vcd = os.path.join(folder, f"{test}.vcd")
    log = os.path.join(folder, f"{test}.log")
    for path in (vcd, log):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(simulator) + [PROBE, f"+test={test}", f"+sram_access_vcd={os.path.abspath(vcd)}"]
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

def find_ports(names, path):
    dumps = sorted({name.rsplit(".", 2)[0] for name in names if name.split(".")[-2:-1] == [DUMP_SCOPE]})
    if len(dumps) != 1:
        raise Failed(f"{path}: expected one {DUMP_SCOPE} scope, found {len(dumps)}")
    core = dumps[0]
    root = {}
    for signal in ("clk", "rst_n"):
        if f"{core}.{DUMP_SCOPE}.{signal}" not in names:
            raise Failed(f"{path}: no {signal} in {core}.{DUMP_SCOPE}")
        root[signal] = names[f"{core}.{DUMP_SCOPE}.{signal}"]
    ports = {}
    for name, identifier in names.items():
        parts = name.rsplit(".", 3)
        if len(parts) != 4 or parts[2] not in PROBES:
            continue
        if parts[1] != "u_macro" or not parts[0].startswith(core + "."):
            raise Failed(f"{path}: probe {name.rsplit('.', 1)[0]} stands outside an SRAM wrapper of {core}")
        ports.setdefault((parts[0][len(core) + 1:], PROBES[parts[2]]), {})[parts[3]] = identifier
    if not ports:
        raise Failed(f"{path}: no SRAM port in the dump")
    for (instance, port), signals in sorted(ports.items()):
        for signal in PINS:
            if signal not in signals:
                raise Failed(f"{path}: no {signal} for {instance} port {port}")
    return root, ports


# Counts, for every port, the rising edges of its own clock from the release
# of the core reset to the end of the dump, by the state of the memory, write
# and read enables. The enables are taken as they stood before the time step
# of the edge, which is what the macro samples.
def count(path):
    if not os.path.exists(path):
        raise Failed(f"no dump at {path}")
    with open(path) as stream:
        names, unit, number = enable_duty.vcd_header(stream, path)
        root, ports = find_ports(names, path)
        by_clock = {}
        for key, signals in ports.items():
            by_clock.setdefault(signals["clk"], []).append(key)
        states = {key: {} for key in ports}
        values = {}
        clk_edges = 0
        start = None
        time = None
        last = 0
        changes = []

        def settle(now):
            nonlocal start, clk_edges
            inside = start is not None and now > start
            for identifier, value in changes:
                old = values.get(identifier)
                if identifier == root["rst_n"]:
                    if start is None and old == "0" and value == "1":
                        start = now
                    elif start is not None and value != "1":
                        raise Failed(f"{path}: the core reset changes to {value} at {now * unit * 1e9:.3f} ns, "
                                     "inside the window")
                if not inside or old != "0" or value != "1":
                    continue
                if identifier == root["clk"]:
                    clk_edges += 1
                for key in by_clock.get(identifier, []):
                    state = "".join(values.get(ports[key][pin], "x") for pin in ("men", "wen", "ren"))
                    if any(bit not in "01" for bit in state):
                        raise Failed(f"{path}: {key[0]} port {key[1]} has men, wen, ren {state} at the edge "
                                     f"at {now * unit * 1e9:.3f} ns")
                    states[key][state] = states[key].get(state, 0) + 1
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
            else:
                raise Failed(f"{path}:{number}: unreadable line: {line[:60]}")
        if time is not None:
            settle(time)
    if start is None:
        raise Failed(f"{path}: the core reset is never released")
    if clk_edges == 0:
        raise Failed(f"{path}: no clk edge after the reset")
    return start * unit * 1e9, last * unit * 1e9, clk_edges, states


# A read is an edge with the memory and read enables high and the write enable
# low, a write one with the memory and write enables high.
def tally(states):
    reads = states.get("101", 0)
    writes = states.get("110", 0) + states.get("111", 0)
    return reads, writes, states.get("100", 0)


def write_counts(path, test, window, clk_edges, states):
    ports = []
    for (instance, port), found in sorted(states.items()):
        reads, writes, empty = tally(found)
        ports.append({"instance": instance, "port": port, "edges": sum(found.values()), "reads": reads,
                      "writes": writes, "enabled_without_access": empty, "states": dict(sorted(found.items()))})
    with open(path, "w") as stream:
        json.dump({"test": test, "from_ns": round(window[0], 3), "to_ns": round(window[1], 3),
                   "clk_edges": clk_edges, "state_order": "men wen ren", "ports": ports}, stream, indent=1)
        stream.write("\n")
    return ports


def run(args):
    if args.simulator:
        os.makedirs(args.out, exist_ok=True)
        vcd, log = simulate(args.simulator, args.test, args.out)
    else:
        vcd, log = args.vcd, args.log
        if not (vcd and log):
            raise Failed("--simulator, or both --vcd and --log, is needed")
    enable_duty.read_log(log, False)
    start, end, clk_edges, states = count(vcd)
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, f"{args.test}.json")
    ports = write_counts(path, args.test, (start, end), clk_edges, states)
    print(f"test={args.test} from the core reset's release at {start:.3f} ns to the end at {end:.3f} ns, "
          f"{clk_edges} clk edges")
    width = max(len(entry["instance"]) for entry in ports) + 2
    print(f"{'SRAM':<{width}}{'port':<6}{'edges':>7}{'reads':>7}{'writes':>8}{'enabled, no access':>20}")
    for entry in ports:
        print(f"{entry['instance']:<{width}}{entry['port']:<6}{entry['edges']:>7}{entry['reads']:>7}"
              f"{entry['writes']:>8}{entry['enabled_without_access']:>20}")
    print(f"counts in {path}")
    return len(ports)


# SELF-TEST
# The good case holds a one-port and a two-port memory with known counts, one
# of them behind a gated clock. Each bad case replaces one of its files.

def selftest(args):
    expected = {
        "good": (0, "PASS SRAM accesses: 3 ports"),
        "no_pass": (1, "the bench did not pass"),
        "unparsed": (1, "unreadable line"),
        "unknown_enable": (1, "has men, wen, ren x01"),
        "no_pin": (1, "no ren for u_b.u_ram port B"),
        "reset_again": (1, "the core reset changes"),
        "no_reset_release": (1, "the core reset is never released"),
        "no_probe": (1, "no SRAM port in the dump"),
    }
    good_counts = {("u_a.u_ram", "A"): (6, 2, 2, 1), ("u_b.u_ram", "A"): (3, 2, 0, 0),
                   ("u_b.u_ram", "B"): (3, 0, 1, 0)}
    failures = 0
    for case, (code, text) in expected.items():
        out = os.path.join(args.out, "selftest", case)
        command = [sys.executable, os.path.abspath(__file__), "--test", "case", "--out", out]
        for option, name in (("--vcd", "case.vcd"), ("--log", "case.log")):
            path = os.path.join(CASES, case, name)
            command += [option, path if os.path.exists(path) else os.path.join(CASES, "good", name)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        hit = [line for line in result.stdout.splitlines() if text in line]
        right = (result.returncode != 0) == bool(code) and bool(hit)
        if case == "good" and right:
            with open(os.path.join(out, "case.json")) as stream:
                found = {(entry["instance"], entry["port"]): (entry["edges"], entry["reads"], entry["writes"],
                                                              entry["enabled_without_access"])
                         for entry in json.load(stream)["ports"]}
            right = found == good_counts
        print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, "
              + (hit[-1].strip() if hit else "expected '" + text + "' in the output"))
        failures += 0 if right else 1
    return failures, len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="command that runs the bench on the RTL; the script adds "
                        "its probe, the test and the dump file")
    parser.add_argument("--test", default="size128")
    parser.add_argument("--vcd")
    parser.add_argument("--log")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sram_accesses"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "SRAM accesses self-test" if args.selftest else "SRAM accesses"
    try:
        if args.selftest:
            failures, checks = selftest(args)
            if failures:
                print(f"FAIL {what}: {failures} of {checks} cases")
                return 1
            print(f"PASS {what}: {checks} cases")
            return 0
        ports = run(args)
    except Failed as fault:
        print(f"FAIL {what}: {fault}")
        return 1
    except Exception as error:
        print(f"FAIL {what}: could not run ({type(error).__name__}: {error})")
        return 1
    print(f"PASS {what}: {ports} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
