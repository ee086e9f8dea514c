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


# MOVES
# A new outline for the same interface keeps every pin on its edge and in its
# order along that edge. The moves file gives the new die and, for each edge,
# either a shift along the edge or a window into which that edge's pins are
# packed in their order. Lines:
#   die WIDTH HEIGHT              um, lower-left corner at the origin
#   pitch LAYER STEP              um, the pin layer's track pitch along the edge
#   shift EDGE DISTANCE           um along the edge, a whole number of pitches
#   window EDGE FROM TO SPACING   um along the edge, pins at least SPACING apart
# Top and right pins follow their die edge. Every edge needs one line.

ALONG = {"bottom": 0, "top": 0, "left": 1, "right": 1}


def read_moves(path, units):
    moves = {"die": None, "pitch": {}, "edges": {}}
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}")
    to_units = lambda text: round(float(text) * units)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "die" and len(words) == 3:
                moves["die"] = (0, 0, to_units(words[1]), to_units(words[2]))
            elif words[0] == "pitch" and len(words) == 3:
                moves["pitch"][words[1]] = to_units(words[2])
            elif words[0] == "shift" and len(words) == 3 and words[1] in ALONG:
                moves["edges"][words[1]] = ("shift", to_units(words[2]))
            elif words[0] == "window" and len(words) == 5 and words[1] in ALONG:
                moves["edges"][words[1]] = ("window", to_units(words[2]), to_units(words[3]), to_units(words[4]))
            else:
                raise ValueError
        except ValueError:
            raise Failed(f"{path} line {number} is malformed: {line.strip()}")
    if moves["die"] is None:
        raise Failed(f"{path} gives no die")
    missing = [edge for edge in ALONG if edge not in moves["edges"]]
    if missing:
        raise Failed(f"{path} gives no move for the {', '.join(missing)} edge")
    return moves


def move_rows(rows, old_die, moves):
    new_die = moves["die"]
    grow = (new_die[2] - old_die[2], new_die[3] - old_die[3])
    moved = {}
    for edge, move in moves["edges"].items():
        names = sorted((name for name in rows if rows[name]["cells"][2] == edge),
                       key=lambda name: rows[name]["cells"][4 + ALONG[edge]])
        if not names:
            continue
        axis = ALONG[edge]
        layers = {rows[name]["cells"][3] for name in names}
        if len(layers) != 1 or next(iter(layers)) not in moves["pitch"]:
            raise Failed(f"the {edge} edge's pins lie on {sorted(layers)}, one layer with a pitch is expected")
        pitch = moves["pitch"][next(iter(layers))]
        old = [rows[name]["cells"][4 + axis] for name in names]
        if move[0] == "shift":
            if move[1] % pitch:
                raise Failed(f"the {edge} edge's shift of {move[1]} units is not a whole number of {pitch}-unit pitches")
            new = [value + move[1] for value in old]
        else:
            _, low, high, spacing = move
            if low % pitch or high % pitch or spacing % pitch:
                raise Failed(f"the {edge} edge's window {low} to {high} or spacing {spacing} is off the {pitch}-unit pitch")
            # The gaps between neighbours shrink by one factor, the largest that
            # fits the window, and none below the spacing.
            gaps = [b - a for a, b in zip(old, old[1:])]
            packed = lambda factor: [max(spacing, round(gap * factor / pitch) * pitch) for gap in gaps]
            if sum(packed(0.0)) > high - low:
                raise Failed(f"the {edge} edge's {len(names)} pins need {sum(packed(0.0))} units at a spacing of "
                             f"{spacing}, the window gives {high - low}")
            lower, upper = 0.0, 1.0
            if sum(packed(1.0)) <= high - low:
                lower = 1.0
            for _ in range(60):
                middle = (lower + upper) / 2.0
                lower, upper = (middle, upper) if sum(packed(middle)) <= high - low else (lower, middle)
            steps = packed(lower)
            start = low + ((high - low - sum(steps)) // (2 * pitch)) * pitch
            new = [start]
            for step in steps:
                new.append(new[-1] + step)
            if new[0] < low or new[-1] > high:
                raise Failed(f"the {edge} edge's pins were packed outside the window")
        for name, value in zip(names, new):
            cells = list(rows[name]["cells"])
            delta = [0, 0]
            delta[axis] = value - cells[4 + axis]
            if edge == "top":
                delta[1] += grow[1]
            if edge == "right":
                delta[0] += grow[0]
            cells[4] += delta[0]
            cells[5] += delta[1]
            cells[7:11] = [cells[7] + delta[0], cells[8] + delta[1], cells[9] + delta[0], cells[10] + delta[1]]
            moved[name] = {"cells": cells, "status": rows[name]["status"]}
    for name, row in moved.items():
        edges = edge_of(tuple(row["cells"][7:11]), new_die)
        if edges != [row["cells"][2]]:
            raise Failed(f"pin {name} would lie on {edges or 'no'} die edge of the new die, {row['cells'][2]} is its own")
        along = row["cells"][4 + ALONG[row["cells"][2]]]
        if not 0 < along < new_die[2 + ALONG[row["cells"][2]]]:
            raise Failed(f"pin {name} would lie off its edge at {along}")
    for edge in ALONG:
        before = sorted((name for name in rows if rows[name]["cells"][2] == edge),
                        key=lambda name: rows[name]["cells"][4 + ALONG[edge]])
        after = sorted((name for name in moved if moved[name]["cells"][2] == edge),
                       key=lambda name: moved[name]["cells"][4 + ALONG[edge]])
        if before != after:
            raise Failed(f"the {edge} edge's pin order changed")
    return moved


# TABLE

def write_table(path, design, source, layout, command, moves_path=None):
    with open(source, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    rows = pin_rows(design)
    die = design["die"]
    header = [
        "# Generated by scripts/pin_table.py, not edited by hand.",
        f"# Source: {layout}, {os.path.relpath(os.path.abspath(source), ROOT)}, sha256 {digest}.",
    ]
    if moves_path:
        moves = read_moves(moves_path, design["units"])
        rows = move_rows(rows, die, moves)
        die = moves["die"]
        header.append(f"# Moved onto a new die by {os.path.relpath(os.path.abspath(moves_path), ROOT)}, "
                      "each pin on its edge and in its order along it.")
    lines = header + [
        f"# Command: {command}",
        "# Coordinates are DEF units, the point is the pin's placed point and llx to ury its rectangle on the die.",
        f"units\t{design['units']}",
        "die\t" + "\t".join(str(value) for value in die),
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
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "pins.tsv")
        write_table(table, read_def(good), good, "test layout", "selftest", os.path.join(CASES, "moves_good.tsv"))
        with open(table) as made, open(os.path.join(CASES, "moves_good_rows.tsv")) as expected:
            if [line for line in made if not line.startswith("#")] != expected.readlines():
                raise Failed("self-test: the moved table of good.def differs from moves_good_rows.tsv")
    print("PASS self-test: good.def moved by moves_good.tsv gives the expected rows, each pin on its edge in its order")
    for case, message in [("moves_off_pitch.tsv", "is not a whole number of"),
                          ("moves_narrow.tsv", "the window gives"),
                          ("moves_no_edge.tsv", "gives no move for the right edge")]:
        try:
            with tempfile.TemporaryDirectory() as folder:
                write_table(os.path.join(folder, "pins.tsv"), read_def(good), good, "test layout", "selftest",
                            os.path.join(CASES, case))
        except Failed as error:
            if message not in str(error):
                raise Failed(f"self-test: {case} failed on another fault, {error}")
            print(f"PASS self-test: {case} fails, {error}")
            continue
        raise Failed(f"self-test: {case} was not caught")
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
    parser.add_argument("--moves", help="a new die and the moves of each edge's pins onto it")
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
            count = write_table(args.out, read_def(args.def_path), args.def_path, args.layout, command, args.moves)
            print(f"PASS {count} signal pins of {args.def_path} written to {args.out}")
        if not (args.selftest or args.compare or args.def_path):
            raise Failed("nothing to do: give --selftest, --compare or --def")
    except Failed as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
