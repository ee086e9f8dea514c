#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "signoff_scripts", "ir_sources")
NETS = ("VDD", "VSS")
TAPS_PER_RAIL = 5
MATCH_UM = 0.01                   # a source on its planned tap
CORNER_REACH_UM = 150.0           # a corner tap's strap from the die corner, along the edge
CORNER_INSET_UM = 20.0            # a corner tap inside the die edge that it follows
CENTRE_REACH_UM = 100.0           # the centre tap from the die centre


class Failed(Exception):
    pass


# INPUTS

# An include may name an entry of [vars]. The including file's entries bind
# first, as in the sign-off command.
def expand(text, variables, path):
    def replace(found):
        name = found[1] or found[2]
        if name not in variables:
            raise Failed(f"include {text} of {path} names {name}, which [vars] does not hold")
        return str(variables[name])

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, text)


def read_config(path, seen=None, variables=None):
    seen = seen or set()
    path = os.path.normpath(path)
    if path in seen:
        raise Failed(f"{path} is included twice")
    seen.add(path)
    if not os.path.exists(path):
        raise Failed(f"no configuration at {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    variables = config.get("vars", {}) | (variables or {})
    sources = dict(config.get("power", {}).get("sources", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        include = expand(include, variables, path)
        for net, points in read_config(os.path.join(ROOT, include), seen, variables).items():
            if net in sources:
                raise Failed(f"power.sources.{net} is given twice")
            sources[net] = points
    return sources


def read_taps(path):
    if not os.path.exists(path):
        raise Failed(f"no tap list at {path}")
    taps = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise Failed(f"{path}:{number}: not 'NET LAYER X Y': {line.strip()}")
            try:
                taps.setdefault(words[0], []).append((words[1], float(words[2]), float(words[3])))
            except ValueError:
                raise Failed(f"{path}:{number}: not 'NET LAYER X Y': {line.strip()}")
    return taps


def read_die(path):
    if not os.path.exists(path):
        raise Failed(f"no DEF at {path}")
    with open(path) as stream:
        head = stream.read(1 << 20)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        raise Failed(f"{path} has no UNITS or DIEAREA near its start")
    dbu = int(units.group(1))
    return [int(value) / dbu for value in die.groups()], dbu


# CHECKS

def check_config(sources, net):
    points = sources.get(net)
    if not points:
        raise Failed(f"{net}: the configuration gives no power.sources, so the grid would be fed over all its pins")
    if not isinstance(points, list) or not all(isinstance(point, list) and len(point) == 3 for point in points):
        raise Failed(f"{net}: power.sources is not a list of [layer, x, y]")
    if len(points) != TAPS_PER_RAIL:
        raise Failed(f"{net}: {len(points)} source points, planned {TAPS_PER_RAIL}")
    return f"{net}: {len(points)} source points on {', '.join(sorted({str(point[0]) for point in points}))}"


def check_against_taps(sources, taps, net):
    planned = list(taps.get(net, []))
    if len(planned) != TAPS_PER_RAIL:
        raise Failed(f"{net}: the tap list holds {len(planned)} taps, planned {TAPS_PER_RAIL}")
    missing = []
    for layer, x, y in sources[net]:
        found = [tap for tap in planned if tap[0] == layer and math.hypot(tap[1] - x, tap[2] - y) <= MATCH_UM]
        if found:
            planned.remove(found[0])
        else:
            missing.append(f"{layer} ({x:g}, {y:g})")
    if missing or planned:
        raise Failed(f"{net}: sources off the planned taps: {', '.join(missing) or 'none'}; taps without a source: "
                     + (", ".join(f"{layer} ({x:g}, {y:g})" for layer, x, y in planned) or "none"))
    return f"{net}: every source on one of the {TAPS_PER_RAIL} taps that the grid stage wrote"


def place_of(x, y, die):
    llx, lly, urx, ury = die
    centre = (llx + urx) / 2, (lly + ury) / 2
    if abs(x - centre[0]) <= CENTRE_REACH_UM and abs(y - centre[1]) <= CENTRE_REACH_UM:
        return "centre"
    for name, corner_x, corner_y in (("south-west", llx, lly), ("south-east", urx, lly),
                                     ("north-west", llx, ury), ("north-east", urx, ury)):
        if abs(x - corner_x) <= CORNER_REACH_UM and abs(y - corner_y) <= CORNER_INSET_UM:
            return name
    return None


def check_places(sources, die, net):
    places = [place_of(x, y, die) for _layer, x, y in sources[net]]
    wanted = ["centre", "north-east", "north-west", "south-east", "south-west"]
    if sorted(place or "elsewhere" for place in places) != wanted:
        stray = [f"({x:g}, {y:g})" for (_layer, x, y), place in zip(sources[net], places) if place is None]
        raise Failed(f"{net}: sources at {', '.join(sorted(place or 'elsewhere' for place in places))}"
                     + (f", stray {', '.join(stray)}" if stray else "") + "; planned one at each corner and the centre")
    return f"{net}: one source at each corner and at the centre of the die"


def check_report(signoff_out, net, sources):
    path = os.path.join(signoff_out, "report.json")
    if not os.path.exists(path):
        raise Failed(f"{net}: no sign-off report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Failed(f"{net}: the sign-off report has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        raise Failed(f"{net}: the ir check ended as {ir.get('status')}: {'; '.join(ir.get('notes', []))[:200]}")
    wanted = f"{net} at the {len(sources[net])} points of power.sources"
    if not any(wanted in note for note in ir.get("notes", [])):
        raise Failed(f"{net}: the ir check does not say '{wanted}'; its notes: {'; '.join(ir.get('notes', []))[:200]}")
    return f"{net}: the ir check ({ir['status']}) took the drop {wanted.split(' ', 1)[1]}"


def check_log(signoff_out, net, sources, dbu):
    stem = os.path.join(signoff_out, "ir", net)
    for suffix in (".tcl", ".log"):
        if not os.path.exists(stem + suffix):
            raise Failed(f"{net}: no {stem + suffix}")
    with open(stem + ".log") as stream:
        if not re.search(r"^SCRIPT FINISHED$", stream.read(), re.M):
            raise Failed(f"{net}: the solver's run did not finish; see {stem}.log")
    with open(stem + ".tcl") as stream:
        script = stream.read()
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        raise Failed(f"{net}: {stem}.tcl sets no sources")
    shapes = re.findall(r'\[list "([^"]+)" \[list "?(-?\d+)"? "?(-?\d+)"? "?(-?\d+)"? "?(-?\d+)"?\]\]', line.group(1))
    if len(shapes) != len(sources[net]):
        raise Failed(f"{net}: the solver was fed at {len(shapes)} shapes, against {len(sources[net])} sources")
    uncovered = []
    for layer, x, y in sources[net]:
        if not any(shape[0] == layer and int(shape[1]) <= x * dbu <= int(shape[3]) and int(shape[2]) <= y * dbu <= int(shape[4])
                   for shape in shapes):
            uncovered.append(f"({x:g}, {y:g})")
    if uncovered:
        raise Failed(f"{net}: no feed shape of the solver covers {', '.join(uncovered)}")
    return f"{net}: the solver was fed at {len(shapes)} shapes, one over each source point"


def run(args):
    sources = read_config(args.config)
    taps = read_taps(args.taps)
    die, dbu = read_die(args.def_path)
    steps = [("config", lambda net: check_config(sources, net)),
             ("against taps", lambda net: check_against_taps(sources, taps, net)),
             ("places", lambda net: check_places(sources, die, net)),
             ("report", lambda net: check_report(args.signoff_out, net, sources)),
             ("log", lambda net: check_log(args.signoff_out, net, sources, dbu))]
    failures = checks = 0
    for net in NETS:
        configured = True
        for name, step in steps:
            checks += 1
            if not configured:
                print(f"FAIL {name} {net}: not judged, since the configuration gives no usable sources")
                failures += 1
                continue
            try:
                print(f"PASS {name} {step(net)}")
            except Failed as fault:
                print(f"FAIL {name} {fault}")
                failures += 1
                configured = name != "config"
    return failures, checks


# SELF-TEST
# A hand-made configuration, tap list, DEF head and sign-off folder pass
# together. Copies with a source off its tap, a rail with four sources, a
# run fed over its pins instead and an include through a missing variable
# must fail. The solver's logs hold only their closing line here, so they are
# written at run time.

def selftest():
    cases = {"good": ("good.toml", "run", None), "moved": ("moved.toml", "run", "FAIL against taps VDD"),
             "four": ("four.toml", "run", "FAIL config VSS"), "pins": ("good.toml", "run_pins", "FAIL report VDD"),
             "unset": ("unset.toml", "run", "FAIL IR sources: include")}
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for run_folder in ("run", "run_pins"):
            shutil.copytree(os.path.join(CASES, run_folder), os.path.join(folder, run_folder))
            for net in NETS:
                if os.path.exists(os.path.join(folder, run_folder, "ir", f"{net}.tcl")):
                    with open(os.path.join(folder, run_folder, "ir", f"{net}.log"), "w") as stream:
                        stream.write("SCRIPT FINISHED\n")
        for case, (config, run_folder, text) in cases.items():
            command = [sys.executable, os.path.abspath(__file__), "--config", os.path.join(CASES, config),
                       "--taps", os.path.join(CASES, "taps.txt"), "--def", os.path.join(CASES, "die.def"),
                       "--signoff-out", os.path.join(folder, run_folder)]
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
            lines = result.stdout.splitlines()
            if text is None:
                right, shown = result.returncode == 0, (lines or ["no output"])[-1]
            else:
                hit = [line for line in lines if line.startswith(text)]
                right, shown = result.returncode != 0 and bool(hit), hit[0] if hit else f"expected '{text}'"
            print(f"{'PASS' if right else 'FAIL'} self-test {case}: exit {result.returncode}, {shown}")
            failures += 0 if right else 1
    return failures, len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "tobago_dfe.toml"))
    parser.add_argument("--taps", default=os.path.join(ROOT, "build", "pnr", "taps.txt"))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--signoff-out", help="the sign-off run's folder, with report.json and ir/")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    what = "IR sources self-test" if args.selftest else "IR sources"
    try:
        if args.selftest:
            failures, checks = selftest()
        else:
            if not args.def_path or not args.signoff_out:
                raise Failed("--def and --signoff-out are needed")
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
    print(f"PASS {what}: {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
