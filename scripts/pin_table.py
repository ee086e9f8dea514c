#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "pin_table")
COLUMNS = ["port", "direction", "edge", "layer", "x", "y", "orient", "llx", "lly", "urx", "ury"]
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class Failed(Exception):
    pass


# DEF

def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failed(f"{path} has no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not die:
        raise Failed(f"{path} has no DIEAREA")
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) != 4:
        raise Failed(f"{path} has a DIEAREA of {len(corners) // 2} points, a rectangle is expected")
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failed(f"{path} has no PINS section")
    statements = [s.strip() for s in re.split(r";\s*\n", section.group(2)) if s.strip()]
    if len(statements) != int(section.group(1)):
        raise Failed(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        pin = read_pin(statement)
        if pin["name"] in pins:
            raise Failed(f"{path}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    return {"units": int(units.group(1)), "die": tuple(corners), "pins": pins}


def read_pin(statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise Failed(f"unparsed pin statement: {statement[:60]}")
    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "ports": 0, "shapes": [], "place": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Failed(f"pin {pin['name']}: unparsed word {words[index]}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif pin["use"] in SUPPLY_USES:
            # Supply pins are left out of the table, so their shapes are skipped.
            while index < len(words) and words[index] != "+":
                index += 1
        elif keyword == "PORT":
            pin["ports"] += 1
        elif keyword == "LAYER":
            match = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", " ".join(words[index:index + 9]))
            if not match:
                raise Failed(f"pin {pin['name']}: unparsed LAYER shape")
            pin["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            index += 9
        elif keyword in PLACEMENTS:
            match = re.match(r"\( (-?\d+) (-?\d+) \) (\S+)$", " ".join(words[index:index + 5]))
            if not match:
                raise Failed(f"pin {pin['name']}: unparsed {keyword} point")
            pin["place"] = (keyword, int(match.group(1)), int(match.group(2)), match.group(3))
            index += 5
        else:
            raise Failed(f"pin {pin['name']}: keyword {keyword} is not handled")
    return pin


def edge_of(rect, die):
    edges = [name for name, touches in (("left", rect[0] == die[0]), ("right", rect[2] == die[2]),
                                        ("bottom", rect[1] == die[1]), ("top", rect[3] == die[3])) if touches]
    return edges


def pin_rows(design):
    rows = {}
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            raise Failed(f"pin {name} has no DIRECTION")
        if pin["ports"] > 1:
            raise Failed(f"pin {name} has {pin['ports']} PORTs, one is expected")
        if not pin["shapes"]:
            raise Failed(f"pin {name} has no LAYER shape")
        if len(pin["shapes"]) > 1:
            raise Failed(f"pin {name} has {len(pin['shapes'])} LAYER shapes, one is expected")
        if pin["place"] is None:
            raise Failed(f"pin {name} is not placed")
        status, x, y, orient = pin["place"]
        # A turned pin's shape would have to be turned too, and none is.
        if orient != "N":
            raise Failed(f"pin {name} has orientation {orient}, only N is handled")
        layer, (left, bottom, right, top) = pin["shapes"][0]
        if left >= right or bottom >= top:
            raise Failed(f"pin {name} has an empty shape")
        rect = (x + left, y + bottom, x + right, y + top)
        edges = edge_of(rect, design["die"])
        if len(edges) != 1:
            raise Failed(f"pin {name} at {rect} lies on {len(edges)} die edges, one is expected")
        rows[name] = {"cells": [name, pin["direction"], edges[0], layer, x, y, orient, *rect], "status": status}
    if not rows:
        raise Failed("no signal pins")
    return rows


def port_key(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest.rstrip("]").isdigit() else -1)


# TABLE

def write_table(path, design, source, layout, command):
    with open(source, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    rows = pin_rows(design)
    lines = [
        "# Generated by scripts/pin_table.py, not edited by hand.",
        f"# Source: {layout}, {os.path.relpath(os.path.abspath(source), ROOT)}, sha256 {digest}.",
        f"# Command: {command}",
        "# Coordinates are DEF units, the point is the pin's placed point and llx to ury its rectangle on the die.",
        f"units\t{design['units']}",
        "die\t" + "\t".join(str(value) for value in design["die"]),
        "\t".join(COLUMNS),
    ]
    for name in sorted(rows, key=port_key):
        lines.append("\t".join(str(cell) for cell in rows[name]["cells"]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(rows)


def compare(first_path, second_path):
    first, second = read_def(first_path), read_def(second_path)
    if first["units"] != second["units"]:
        raise Failed(f"units differ: {first['units']} and {second['units']} per micron")
    first_rows, second_rows = pin_rows(first), pin_rows(second)
    faults = [f"{name} only in {first_path}" for name in sorted(set(first_rows) - set(second_rows))]
    faults += [f"{name} only in {second_path}" for name in sorted(set(second_rows) - set(first_rows))]
    for name in sorted(set(first_rows) & set(second_rows), key=port_key):
        mine, theirs = first_rows[name], second_rows[name]
        for column, value, other in zip(COLUMNS[1:], mine["cells"][1:], theirs["cells"][1:]):
            if value != other:
                faults.append(f"{name} {column} {value} against {other}")
        if mine["status"] != theirs["status"]:
            faults.append(f"{name} {mine['status']} against {theirs['status']}")
    if faults:
        raise Failed(f"{len(faults)} differences, " + "; ".join(faults[:8]) + (" ..." if len(faults) > 8 else ""))
    return len(first_rows)


# SELF-TEST

def selftest():
    good = os.path.join(CASES, "good.def")
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "pins.tsv")
        count = write_table(table, read_def(good), good, "test layout", "selftest")
        with open(table) as made, open(os.path.join(CASES, "good_rows.tsv")) as expected:
            made_rows = [line for line in made if not line.startswith("#")]
            if made_rows != expected.readlines():
                raise Failed("self-test: the table of good.def differs from good_rows.tsv")
    print(f"PASS self-test: good.def gives the {count} expected rows")
    bad_cases = [
        ("no_layer.def", "has no LAYER shape"),
        ("no_pins.def", "has no PINS section"),
        ("off_edge.def", "lies on 0 die edges"),
    ]
    for case, message in bad_cases:
        try:
            pin_rows(read_def(os.path.join(CASES, case)))
        except Failed as error:
            if message not in str(error):
                raise Failed(f"self-test: {case} failed on another fault, {error}")
            print(f"PASS self-test: {case} fails, {error}")
            continue
        raise Failed(f"self-test: {case} was not caught")
    compare(good, good)
    try:
        compare(good, os.path.join(CASES, "moved.def"))
    except Failed as error:
        if "x 4800 against 5280" not in str(error):
            raise Failed(f"self-test: moved.def differs on another fault, {error}")
        print(f"PASS self-test: good.def against moved.def fails, {error}")
        return
    raise Failed("self-test: moved.def was found equal to good.def")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--layout", help="the layout that the DEF is, for the table's header")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar="DEF")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            selftest()
        if args.compare:
            count = compare(*args.compare)
            print(f"PASS {count} signal pins of {args.compare[0]} equal those of {args.compare[1]} "
                  "in direction, edge, layer, placed point, orientation, status and rectangle")
        if args.def_path:
            if not args.out or not args.layout:
                raise Failed("--def needs --out and --layout")
            command = "python3 " + shlex.join([os.path.relpath(os.path.abspath(__file__), ROOT)] + sys.argv[1:])
            count = write_table(args.out, read_def(args.def_path), args.def_path, args.layout, command)
            print(f"PASS {count} signal pins of {args.def_path} written to {args.out}")
        if not (args.selftest or args.compare or args.def_path):
            raise Failed("nothing to do: give --selftest, --compare or --def")
    except Failed as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
