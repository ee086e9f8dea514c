#!/usr/bin/env python3
import argparse
import bisect
import io
import os
import re
import sys
import tempfile
from collections import Counter
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "view_changes")

# REFERENCE POINT
# Each table is read at this point, given in ns and pF and scaled to the
# library's own units.
REFERENCE = {
    "input_net_transition": ("time", 0.1),
    "total_output_net_capacitance": ("capacitance", 0.01),
    "related_pin_transition": ("time", 0.1),
    "constrained_pin_transition": ("time", 0.1),
}
REFERENCE_TEXT = ("input transition 0.1 ns, output load 0.01 pF, related-pin transition 0.1 ns, "
                  "constrained-pin transition 0.1 ns")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS_NS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0, "10ns": 10.0, "100ns": 100.0, "1us": 1000.0}
CAPACITANCE_UNITS_PF = {"ff": 0.001, "pf": 1.0, "nf": 1000.0}
COUNTED_MOVE_PS = 1.0
SHOWN_MOVE_PS = 0.005  # half the last digit printed
COUNTED_SHARE = 0.01


class Failed(Exception):
    pass


# LIBERTY TEXT

LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def value(self, name, path, default=None):
        entries = self.attributes.get(name, [])
        if len(entries) > 1:
            raise Failed(f"{path}:{entries[1][1]}: {name} is given twice in {self.kind}")
        return entries[0][0] if entries else default

    def arguments(self, name, path):
        entries = self.complex.get(name, [])
        if len(entries) > 1:
            raise Failed(f"{path}:{entries[1][1]}: {name} is given twice in {self.kind}")
        return entries[0][0] if entries else None


class LibertyReader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Failed(f"{path}: {error.strerror}")
        self.tokens = []
        position, line = 0, 1
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                raise Failed(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
            if match.lastgroup != "skip":
                self.tokens.append((match.lastgroup, match.group(), line))
            line += match.group().count("\n")
            position = match.end()
        self.end_line = line
        self.position = 0

    def fail(self, message):
        line = self.tokens[self.position][2] if self.position < len(self.tokens) else self.end_line
        raise Failed(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", self.end_line)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.fail("the file ends inside a statement")
        self.position += 1
        return token

    def skip(self, mark):
        kind, text, line = self.peek()
        if kind == "mark" and text == mark:
            self.position += 1

    def read(self):
        top = Group("file", [], 1)
        self.statements(top)
        return top

    def statements(self, group):
        while True:
            kind, text, line = self.peek()
            if kind == "end":
                if group.kind != "file":
                    self.fail(f"the file ends inside {group.kind} of line {group.line}")
                return
            if kind == "mark" and text == "}":
                if group.kind == "file":
                    self.fail("a closing brace matches no group")
                self.position += 1
                return
            if kind != "word":
                self.fail(f"unexpected {text!r}")
            self.position += 1
            mark = self.take()
            if mark[:2] == ("mark", ":"):
                value = self.take()
                if value[0] not in ("word", "string"):
                    self.fail(f"{text} has no value")
                group.attributes.setdefault(text, []).append((unquote(value[1]), line))
                self.skip(";")
            elif mark[:2] == ("mark", "("):
                arguments = self.arguments()
                if self.peek()[:2] == ("mark", "{"):
                    self.position += 1
                    child = Group(text, arguments, line)
                    self.statements(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(text, []).append((arguments, line))
                    self.skip(";")
            else:
                self.fail(f"{text} is followed by {mark[1]!r} where ':' or '(' belongs")

    def arguments(self):
        values = []
        if self.peek()[:2] == ("mark", ")"):
            self.position += 1
            return values
        while True:
            kind, text, line = self.take()
            if kind not in ("word", "string"):
                self.fail(f"unexpected {text!r} in a list")
            values.append(unquote(text))
            kind, text, line = self.take()
            if (kind, text) == ("mark", ")"):
                return values
            if (kind, text) != ("mark", ","):
                self.fail(f"unexpected {text!r} in a list")


def unquote(text):
    if text.startswith('"'):
        return re.sub(r"\\[ \t]*\r?\n", "", text[1:-1])
    return text


def numbers(arguments, where):
    values = []
    for argument in arguments:
        try:
            values.append([float(part) for part in argument.split(",")])
        except ValueError:
            raise Failed(f"{where}: unparsed number in {argument[:40]!r}")
    return values


# TABLES

def bracket(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])


def interpolate(rows, axes):
    if not axes:
        return rows[0][0]
    low, high, weight = bracket(*axes[0])
    if len(axes) == 1:
        values = [value for row in rows for value in row]
        return values[low] + (values[high] - values[low]) * weight
    first = interpolate([rows[low]], axes[1:])
    second = interpolate([rows[high]], axes[1:])
    return first + (second - first) * weight


def read_template(group, path):
    if len(group.names) != 1:
        raise Failed(f"{path}:{group.line}: lu_table_template needs one name")
    variables = []
    for number in (1, 2, 3):
        variable = group.value(f"variable_{number}", path)
        if variable is None:
            break
        variables.append(variable)
    indices = {}
    for number in (1, 2, 3):
        arguments = group.arguments(f"index_{number}", path)
        if arguments is not None:
            indices[number] = [value for row in numbers(arguments, f"{path}:{group.line}") for value in row]
    return variables, indices


def table_value(table, templates, scales, path):
    where = f"{path}:{table.line}: {table.kind}"
    if len(table.names) != 1:
        raise Failed(f"{where} names no template")
    template = table.names[0]
    if template == "scalar":
        variables, indices = [], {}
    elif template in templates:
        variables, indices = templates[template][0], dict(templates[template][1])
    else:
        raise Failed(f"{where} uses the unknown template {template}")
    unread = set(table.attributes) | (set(table.complex) - {"values", "index_1", "index_2", "index_3"})
    if unread or table.groups:
        raise Failed(f"{where} holds {', '.join(sorted(unread) or [table.groups[0].kind])}, which is not read")
    for number in (1, 2, 3):
        arguments = table.arguments(f"index_{number}", path)
        if arguments is not None:
            indices[number] = [value for row in numbers(arguments, where) for value in row]
    if len(variables) > 2:
        raise Failed(f"{where} has {len(variables)} variables, and only tables of up to two are read")
    if set(indices) - set(range(1, len(variables) + 1)):
        raise Failed(f"{where} has more indices than its template {template} has variables")

    # Axes at the reference point
    axes = []
    for number, variable in enumerate(variables, 1):
        axis = indices.get(number)
        if not axis:
            raise Failed(f"{where} has no index_{number} for {variable}")
        if any(second <= first for first, second in zip(axis, axis[1:])):
            raise Failed(f"{where} has an index_{number} that does not rise")
        if variable not in REFERENCE:
            raise Failed(f"{where} has the variable {variable}, which has no reference point")
        quantity, point = REFERENCE[variable]
        axes.append((axis, point / scales[quantity]))

    # Values against the indices
    arguments = table.arguments("values", path)
    if arguments is None:
        raise Failed(f"{where} has no values")
    rows = numbers(arguments, where)
    shape = " by ".join(str(len(axis)) for axis, point in axes) or "one"
    if len(axes) == 0:
        fits = len(rows) == 1 and len(rows[0]) == 1
    elif len(axes) == 1:
        fits = sum(len(row) for row in rows) == len(axes[0][0])
    else:
        fits = len(rows) == len(axes[0][0]) and all(len(row) == len(axes[1][0]) for row in rows)
    if not fits:
        held = " + ".join(str(len(row)) for row in rows)
        raise Failed(f"{where} holds {held} values, and its indices call for {shape}")
    return interpolate(rows, axes) * scales["time"] * 1000.0


# LIBERTY MODEL

def liberty_scales(library, path):
    time_unit = library.value("time_unit", path)
    if time_unit is None:
        raise Failed(f"{path}: the library has no time_unit")
    time_scale = TIME_UNITS_NS.get(time_unit.replace(" ", "").lower())
    if time_scale is None:
        raise Failed(f"{path}: unknown time_unit {time_unit}")
    unit = library.arguments("capacitive_load_unit", path)
    if unit is None:
        raise Failed(f"{path}: the library has no capacitive_load_unit")
    if len(unit) != 2 or unit[1].lower() not in CAPACITANCE_UNITS_PF:
        raise Failed(f"{path}: unknown capacitive_load_unit {', '.join(unit)}")
    try:
        capacitance_scale = float(unit[0]) * CAPACITANCE_UNITS_PF[unit[1].lower()]
    except ValueError:
        raise Failed(f"{path}: unknown capacitive_load_unit {', '.join(unit)}")
    return {"time": time_scale, "capacitance": capacitance_scale}


def scaled(group, name, scale, path):
    value = group.value(name, path)
    if value is None:
        return None
    try:
        return float(value) * scale
    except ValueError:
        raise Failed(f"{path}:{group.line}: {name} of {group.names} is not a number")


def read_pin(group, bus_direction, templates, scales, path, pins, arcs):
    names = group.names
    if not names:
        raise Failed(f"{path}:{group.line}: a pin group without a name")
    for name in names:
        if name in pins:
            raise Failed(f"{path}:{group.line}: pin {name} is given twice")
        pins[name] = {
            "direction": group.value("direction", path, bus_direction),
            "capacitance": scaled(group, "capacitance", scales["capacitance"], path),
            "rise_capacitance": scaled(group, "rise_capacitance", scales["capacitance"], path),
            "fall_capacitance": scaled(group, "fall_capacitance", scales["capacitance"], path),
            "max_transition": scaled(group, "max_transition", scales["time"], path),
            "max_capacitance": scaled(group, "max_capacitance", scales["capacitance"], path),
        }
    for timing in group.groups:
        if timing.kind != "timing":
            raise Failed(f"{path}:{timing.line}: {timing.kind} in pin {names[0]} is not read")
        related_pins = timing.value("related_pin", path, "").split() or [""]
        timing_type = timing.value("timing_type", path, "combinational")
        sense = timing.value("timing_sense", path, "")

        # The model writer gives each arc twice, the early times in the group
        # with an sdf_cond, so the condition is part of the arc's name.
        condition = " ".join(f"{attribute} {timing.value(attribute, path)}" for attribute in ("when", "sdf_cond")
                             if timing.value(attribute, path) is not None)
        tables = {}
        for table in timing.groups:
            if table.kind not in TABLES:
                raise Failed(f"{path}:{table.line}: {table.kind} in a timing group of pin {names[0]} is not read")
            if table.kind in tables:
                raise Failed(f"{path}:{table.line}: {table.kind} is given twice in one timing group")
            tables[table.kind] = table_value(table, templates, scales, path)
        for name in names:
            for related in related_pins:
                key = (name, related, timing_type, sense, condition)
                if key in arcs:
                    raise Failed(f"{path}:{timing.line}: the arc {arc_name(key)} is given twice")
                arcs[key] = tables


def read_liberty(path):
    top = LibertyReader(path).read()
    if len(top.groups) != 1 or top.groups[0].kind != "library" or top.attributes or top.complex:
        raise Failed(f"{path} does not hold exactly one library group")
    library = top.groups[0]
    scales = liberty_scales(library, path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables, indices = read_template(group, path)
            if group.names[0] in templates:
                raise Failed(f"{path}:{group.line}: template {group.names[0]} is given twice")
            templates[group.names[0]] = (variables, indices)
    cells = {}
    for cell in library.groups:
        if cell.kind != "cell":
            continue
        if len(cell.names) != 1 or cell.names[0] in cells:
            raise Failed(f"{path}:{cell.line}: a cell without a single unique name")
        pins, arcs = {}, {}
        for group in cell.groups:
            if group.kind == "pin":
                read_pin(group, None, templates, scales, path, pins, arcs)
            elif group.kind in ("bus", "bundle"):
                direction = group.value("direction", path)
                for member in group.groups:
                    if member.kind != "pin":
                        raise Failed(f"{path}:{member.line}: {member.kind} in {group.kind} {group.names} is not read")
                    read_pin(member, direction, templates, scales, path, pins, arcs)
            elif group.kind != "pg_pin":
                raise Failed(f"{path}:{group.line}: {group.kind} in cell {cell.names[0]} is not read")
        cells[cell.names[0]] = (pins, arcs)
    if not cells:
        raise Failed(f"{path}: the library holds no cell")
    return cells


# LIBERTY COMPARISON

def arc_name(key):
    pin, related, timing_type, sense, condition = key
    words = [pin]
    if related:
        words.append(f"from {related}")
    words.append(timing_type)
    if sense:
        words.append(sense)
    if condition:
        words.append(f"[{condition}]")
    return " ".join(words)


def share(old, new):
    if old == new:
        return 0.0
    return (new - old) / abs(old) if old else float("inf")


class LibertyChanges:
    def __init__(self):
        self.compared = 0
        self.moves = []
        self.added = []
        self.removed = []
        self.pin_notes = []
        self.capacitance_pins = 0


def liberty_changes(old_path, new_path):
    old_cells, new_cells = read_liberty(old_path), read_liberty(new_path)
    if set(old_cells) != set(new_cells):
        raise Failed(f"cells {sorted(old_cells)} in the old model, {sorted(new_cells)} in the new")
    changes = LibertyChanges()
    for cell in sorted(old_cells):
        (old_pins, old_arcs), (new_pins, new_arcs) = old_cells[cell], new_cells[cell]
        prefix = f"{cell}/" if len(old_cells) > 1 else ""

        # Pins
        only_old = sorted(set(old_pins) - set(new_pins))
        only_new = sorted(set(new_pins) - set(old_pins))
        if only_old or only_new:
            raise Failed(f"pins of cell {cell} differ, only in the old model: {' '.join(only_old) or 'none'}, "
                         f"only in the new: {' '.join(only_new) or 'none'}")
        for pin in sorted(old_pins):
            old, new = old_pins[pin], new_pins[pin]
            if old["direction"] != new["direction"]:
                changes.pin_notes.append(f"DIRECTION {prefix}{pin} {old['direction']} -> {new['direction']}")

            # The plain capacitance is written to 0.1 fF, so the rise and
            # fall figures are compared where the model gives them.
            figures = [name for name in ("rise_capacitance", "fall_capacitance")
                       if old[name] is not None and new[name] is not None] or ["capacitance"]
            moved = [(name, old[name], new[name]) for name in figures
                     if old[name] is not None and new[name] is not None
                     and abs(share(old[name], new[name])) > COUNTED_SHARE]
            if moved:
                changes.capacitance_pins += 1
                text = ", ".join(f"{name.split('_')[0]} {before * 1000:.3f} -> {after * 1000:.3f} fF "
                                 f"({share(before, after):+.1%})" for name, before, after in moved)
                changes.pin_notes.append(f"CAPACITANCE {prefix}{pin} {text}")
            for name, unit in (("max_transition", "ns"), ("max_capacitance", "pF")):
                before, after = old[name], new[name]
                if (before is None) != (after is None):
                    changes.pin_notes.append(f"LIMIT {prefix}{pin} {name} {before} -> {after}")
                elif before is not None and abs(share(before, after)) > COUNTED_SHARE:
                    changes.pin_notes.append(f"LIMIT {prefix}{pin} {name} {before:.4f} -> {after:.4f} {unit} "
                                             f"({share(before, after):+.1%})")

        # Arcs
        for key in sorted(set(old_arcs) | set(new_arcs)):
            label = prefix + arc_name(key)
            if key not in new_arcs:
                changes.removed.append((label, old_arcs[key]))
                continue
            if key not in old_arcs:
                changes.added.append((label, new_arcs[key]))
                continue
            changes.compared += 1
            old, new = old_arcs[key], new_arcs[key]
            deltas = [(kind, old[kind], new[kind], new[kind] - old[kind]) for kind in TABLES
                      if kind in old and kind in new]
            notes = [f"{kind} only in the old" for kind in TABLES if kind in old and kind not in new]
            notes += [f"{kind} only in the new" for kind in TABLES if kind in new and kind not in old]
            deltas.sort(key=lambda entry: -abs(entry[3]))
            if notes or (deltas and abs(deltas[0][3]) >= SHOWN_MOVE_PS):
                changes.moves.append((label, deltas, notes))
    changes.moves.sort(key=lambda move: (-abs(move[1][0][3]) if move[1] else 0.0, move[0]))
    return changes


def report_liberty(view, changes, out):
    print(f"VIEW {view}", file=out)
    width = max([len(label) for label, deltas, notes in changes.moves] + [10])
    if changes.moves:
        print(f"  {'move ps':>9}  {'arc':<{width}}  tables, ps", file=out)
    for label, deltas, notes in changes.moves:
        parts = []
        if deltas:
            kind, before, after, delta = deltas[0]
            parts.append(f"{kind} {before:.2f} -> {after:.2f}")
            parts += [f"{kind} {delta:+.2f}" for kind, before, after, delta in deltas[1:]]
        parts += notes
        move = f"{deltas[0][3]:+9.2f}" if deltas else f"{'-':>9}"
        print(f"  {move}  {label:<{width}}  {', '.join(parts)}", file=out)
    for word, arcs in (("ADDED", changes.added), ("REMOVED", changes.removed)):
        for label, tables in arcs:
            values = ", ".join(f"{kind} {tables[kind]:.2f}" for kind in TABLES if kind in tables)
            print(f"  {word} {label}: {values or 'no tables'}", file=out)
    for note in changes.pin_notes:
        print(f"  {note}", file=out)
    counted = [move for move in changes.moves if move[1] and abs(move[1][0][3]) > COUNTED_MOVE_PS]
    if changes.moves and changes.moves[0][1]:
        label, deltas, notes = changes.moves[0]
        largest = f"largest {deltas[0][3]:+.2f} ps on {label} ({deltas[0][0]})"
    else:
        largest = "no move"
    print(f"SUMMARY {view}: {changes.compared} arcs compared, {len(counted)} moved by more than "
          f"{COUNTED_MOVE_PS:g} ps, {largest}, {len(changes.added)} added, {len(changes.removed)} removed, "
          f"{changes.capacitance_pins} pins with capacitance changes over {COUNTED_SHARE:.0%}", file=out)


# LEF TEXT

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
LEF_TOKEN = re.compile(r'\s+|#.*|"[^"]*"|;|[^\s;"#]+')
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK",
                    "SOURCE")
PIN_STATEMENTS = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY")


def normal(word):
    if not NUMBER.match(word):
        return word
    return format(Decimal(word).normalize(), "f")


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []
        self.antenna = []
        self.other = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.statements = []
        self.pins = {}
        self.obstructions = []


class LefReader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise Failed(f"{path}: {error.strerror}")
        self.tokens = []
        for number, line in enumerate(lines, 1):
            position = 0
            while position < len(line):
                match = LEF_TOKEN.match(line, position)
                if not match:
                    raise Failed(f"{path}:{number}: unparsed text {line[position:position + 30]!r}")
                word = match.group()
                if word.strip() and not word.startswith("#"):
                    self.tokens.append((word, number))
                position = match.end()
        self.end_line = len(lines)
        self.position = 0

    def fail(self, message):
        line = self.tokens[self.position][1] if self.position < len(self.tokens) else self.end_line
        raise Failed(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                if not words:
                    self.fail("an empty statement")
                return tuple(normal(word) for word in words)
            words.append(word)

    def end(self, name):
        self.take()
        if self.take() != name:
            self.position -= 1
            self.fail(f"END {self.peek()} closes {name}")

    def read(self):
        header, macros = [], {}
        while self.peek() is not None:
            word = self.peek()
            if word == "UNITS":
                self.take()
                while self.peek() != "END":
                    header.append(("UNITS",) + self.statement())
                self.end("UNITS")
            elif word == "PROPERTYDEFINITIONS":
                self.take()
                while self.peek() != "END":
                    header.append(("PROPERTYDEFINITIONS",) + self.statement())
                self.end("PROPERTYDEFINITIONS")
            elif word == "MACRO":
                macro = self.read_macro()
                if macro.name in macros:
                    self.fail(f"macro {macro.name} is given twice")
                macros[macro.name] = macro
            elif word == "END":
                self.end("LIBRARY")
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
            elif word in HEADER_STATEMENTS:
                header.append(self.statement())
            else:
                self.fail(f"{word} is not read in an abstract")
        if not macros:
            raise Failed(f"{self.path} holds no MACRO")
        return header, macros

    def read_macro(self):
        self.take()
        macro = LefMacro(self.take())
        while True:
            word = self.peek()
            if word == "END":
                self.end(macro.name)
                return macro
            if word == "PIN":
                pin = self.read_pin()
                if pin.name in macro.pins:
                    self.fail(f"pin {pin.name} is given twice")
                macro.pins[pin.name] = pin
            elif word == "OBS":
                self.take()
                macro.obstructions.extend(self.read_geometry())
            elif word in MACRO_STATEMENTS:
                macro.statements.append(self.statement())
            else:
                self.fail(f"{word} is not read in a macro")

    def read_pin(self):
        self.take()
        pin = LefPin(self.take())
        while True:
            word = self.peek()
            if word == "END":
                self.end(pin.name)
                pin.ports.sort()
                return pin
            if word == "PORT":
                self.take()
                pin.ports.append(tuple(sorted(self.read_geometry())))
            elif word == "DIRECTION":
                pin.direction = " ".join(self.statement()[1:])
            elif word == "USE":
                pin.use = " ".join(self.statement()[1:])
            elif word is not None and word.startswith("ANTENNA"):
                pin.antenna.append(self.statement())
            elif word in PIN_STATEMENTS:
                pin.other.append(self.statement())
            else:
                self.fail(f"{word} is not read in pin {pin.name}")

    def read_geometry(self):
        shapes = []
        layer = None
        while self.peek() != "END":
            words = self.statement()
            keyword, values = words[0], list(words[1:])
            mask = ""
            if values[:1] == ["MASK"] and len(values) > 1:
                mask, values = f" MASK {values[1]}", values[2:]
            if keyword == "LAYER" and values:
                layer = " ".join(values)
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
                if keyword != "VIA" and layer is None:
                    self.fail(f"{keyword} before any LAYER")
                if keyword == "VIA" and len(values) != 3:
                    self.fail(f"a VIA of {len(values)} words")
                name = values.pop() if keyword == "VIA" else ""
                try:
                    points = [Decimal(value) for value in values]
                except InvalidOperation:
                    self.fail(f"unparsed {keyword} {' '.join(values)}")
                if keyword == "RECT":
                    if len(points) != 4:
                        self.fail(f"a RECT of {len(points)} numbers")
                    points = [min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3])]
                elif len(points) % 2 or not points:
                    self.fail(f"a {keyword} of {len(points)} numbers")
                shapes.append((layer or "", f"{keyword}{mask} {name}".strip(), tuple(points)))
            elif keyword in ("WIDTH", "CLASS", "DESIGNRULEWIDTH"):
                shapes.append((layer or "", keyword, tuple(values)))
            else:
                self.fail(f"{keyword} is not read in a PORT or OBS")
        self.take()
        return shapes


# LEF COMPARISON

def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(normal(str(point)) for point in points)}".strip()


class LefChanges:
    def __init__(self):
        self.pin_notes = []
        self.changed_pins = set()
        self.rest_notes = []
        self.differing = []
        self.counts = Counter()


def lef_changes(old_path, new_path):
    old_header, old_macros = LefReader(old_path).read()
    new_header, new_macros = LefReader(new_path).read()
    if set(old_macros) != set(new_macros):
        raise Failed(f"macros {sorted(old_macros)} in the old abstract, {sorted(new_macros)} in the new")
    changes = LefChanges()
    counts = changes.counts

    def pin_note(name, text):
        changes.changed_pins.add(name)
        changes.pin_notes.append(f"PIN {name} {text}")

    if old_header != new_header:
        changes.differing.append("header")
        for words in sorted(set(old_header) ^ set(new_header)):
            side = "old" if words in old_header else "new"
            changes.rest_notes.append(f"HEADER {' '.join(words)} only in the {side} abstract")
    for macro_name in sorted(old_macros):
        old, new = old_macros[macro_name], new_macros[macro_name]
        prefix = f"{macro_name} " if len(old_macros) > 1 else ""

        # Pins
        for name in sorted(set(old.pins) | set(new.pins)):
            if name not in new.pins:
                pin_note(prefix + name, "only in the old abstract")
                continue
            if name not in old.pins:
                pin_note(prefix + name, "only in the new abstract")
                continue
            before, after = old.pins[name], new.pins[name]
            counts["pins"] += 1
            counts["ports"] += len(after.ports)
            counts["shapes"] += sum(len(port) for port in after.ports)
            for field in ("direction", "use"):
                if getattr(before, field) != getattr(after, field):
                    pin_note(prefix + name, f"{field} {getattr(before, field)} -> {getattr(after, field)}")
            if before.ports != after.ports:
                old_shapes = Counter(shape for port in before.ports for shape in port)
                new_shapes = Counter(shape for port in after.ports for shape in port)
                for shape in sorted(old_shapes - new_shapes):
                    pin_note(prefix + name, f"loses {shape_text(shape)}")
                for shape in sorted(new_shapes - old_shapes):
                    pin_note(prefix + name, f"gains {shape_text(shape)}")
                if old_shapes == new_shapes:
                    pin_note(prefix + name, f"has its shapes in other ports ({len(before.ports)} -> "
                                            f"{len(after.ports)} ports)")
            if sorted(before.antenna) != sorted(after.antenna):
                counts["antenna"] += 1
            if sorted(before.other) != sorted(after.other):
                counts["other"] += 1

        # Macro statements
        for keyword in sorted({words[0] for words in old.statements + new.statements}):
            before = "; ".join(sorted(" ".join(words) for words in old.statements if words[0] == keyword))
            after = "; ".join(sorted(" ".join(words) for words in new.statements if words[0] == keyword))
            if before == after:
                changes.rest_notes.append(f"{prefix}{before}, equal")
            else:
                changes.rest_notes.append(f"{prefix}{before or 'no ' + keyword} -> {after or 'no ' + keyword}")
                changes.differing.append(keyword)

        # Obstructions by layer
        old_obstructions, new_obstructions = Counter(old.obstructions), Counter(new.obstructions)
        for layer in sorted({shape[0] for shape in old.obstructions + new.obstructions}):
            before = Counter({shape: count for shape, count in old_obstructions.items() if shape[0] == layer})
            after = Counter({shape: count for shape, count in new_obstructions.items() if shape[0] == layer})
            gone, came = sum((before - after).values()), sum((after - before).values())
            text = f"OBS {prefix}{layer or 'vias'}: {sum(before.values())} -> {sum(after.values())} shapes"
            if gone or came:
                changes.rest_notes.append(f"{text}, {gone} of the old not in the new, {came} of the new not in the old")
                changes.differing.append(f"obstructions on {layer or 'vias'}")
            else:
                changes.rest_notes.append(f"{text}, equal")

    if counts["antenna"]:
        changes.rest_notes.append(f"ANTENNA figures differ on {counts['antenna']} of {counts['pins']} pins")
        changes.differing.append(f"antenna figures on {counts['antenna']} pins")
    if counts["other"]:
        changes.rest_notes.append(f"other pin statements (SHAPE and the like) differ on {counts['other']} pins")
        changes.differing.append(f"other pin statements on {counts['other']} pins")
    return changes


def report_lef(view, changes, out):
    print(f"VIEW {view}", file=out)
    for note in changes.pin_notes + changes.rest_notes:
        print(f"  {note}", file=out)
    counts = changes.counts
    if changes.pin_notes:
        pins = f"pins differ on {len(changes.changed_pins)} pins"
    else:
        pins = f"pins equal ({counts['pins']} pins, {counts['ports']} ports, {counts['shapes']} shapes)"
    rest = f"rest differs in {', '.join(changes.differing)}" if changes.differing else "rest equal"
    print(f"SUMMARY {view}: {pins}, {rest}", file=out)


# COMPARISON OF TWO FOLDERS

def compare(old_dir, new_dir, views, out):
    print(f"Reference point: {REFERENCE_TEXT}, interpolated bilinearly and extrapolated linearly", file=out)
    failures = 0
    for view in views:
        old_path, new_path = os.path.join(old_dir, view), os.path.join(new_dir, view)
        try:
            missing = [path for path in (old_path, new_path) if not os.path.isfile(path)]
            if missing:
                raise Failed(f"no file {' or '.join(missing)}")
            if view.endswith(".lef"):
                report_lef(view, lef_changes(old_path, new_path), out)
            elif view.endswith(".lib"):
                report_liberty(view, liberty_changes(old_path, new_path), out)
            else:
                raise Failed("is neither a LEF nor a Liberty file")
        except Failed as error:
            print(f"FAIL {view}: {error}", file=out)
            failures += 1
    if failures:
        print(f"FAIL {failures} of {len(views)} views could not be compared", file=out)
        return 1
    print(f"PASS all {len(views)} views read and compared", file=out)
    return 0


# SELF-TEST

def variant(text, *replacements):
    for old, new in replacements:
        if text.count(old) != 1:
            raise Failed(f"self-test: {old!r} is not found exactly once in a test model")
        text = text.replace(old, new)
    return text


def expect_failure(old_path, new_path, message, what):
    try:
        liberty_changes(old_path, new_path)
    except Failed as error:
        text = str(error).replace(os.path.dirname(new_path) + os.sep, "")
        if message not in text:
            raise Failed(f"self-test: {what} failed on another fault, {text}")
        print(f"PASS self-test: {what} is refused, {text}")
        return
    raise Failed(f"self-test: {what} was not refused")


def selftest():
    first_lib, second_lib = os.path.join(CASES, "first.lib"), os.path.join(CASES, "second.lib")
    with open(second_lib) as stream:
        second_text = stream.read()

    # Interpolation
    square = [[1.0, 2.0], [3.0, 4.0]]
    inside = interpolate(square, [([0.0, 1.0], 0.5), ([0.0, 1.0], 0.5)])
    outside = interpolate(square, [([0.0, 1.0], 2.0), ([0.0, 1.0], -1.0)])
    if abs(inside - 2.5) > 1e-12 or abs(outside - 4.0) > 1e-12:
        raise Failed(f"self-test: a 2 by 2 table gives {inside} and {outside}, 2.5 and 4.0 expected")
    print("PASS self-test: a 2 by 2 table gives 2.5 inside and 4.0 outside")

    # Equal timing on other units, templates and indices
    changes = liberty_changes(first_lib, second_lib)
    if changes.compared != 8 or changes.moves or changes.added or changes.removed or changes.pin_notes:
        report = io.StringIO()
        report_liberty("second.lib", changes, report)
        raise Failed(f"self-test: first.lib and second.lib should match on 8 arcs\n{report.getvalue()}")
    print("PASS self-test: the same timing on other units, templates and indices moves none of 8 arcs")

    with tempfile.TemporaryDirectory() as folder:
        def model(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as stream:
                stream.write(text)
            return path

        # One arc 5 ps later
        moved = model("moved.lib", variant(second_text, ('"106, 151, 291"', '"111, 156, 296"'),
                                           ('"79, 124, 264"', '"84, 129, 269"'), ('"-5, 40, 180"', '"0, 45, 185"')))
        changes = liberty_changes(first_lib, moved)
        shifts = [(label, deltas[0][0], deltas[0][3]) for label, deltas, notes in changes.moves]
        if (len(shifts) != 1 or shifts[0][:2] != ("din from clk setup_rising", "rise_constraint")
                or abs(shifts[0][2] - 5.0) > 0.005):
            raise Failed(f"self-test: a 5 ps change of one arc gave {shifts}")
        print(f"PASS self-test: a 5 ps change of one arc is reported on that arc, {shifts[0][2]:+.2f} ps "
              f"on {shifts[0][0]} ({shifts[0][1]})")
        os.mkdir(os.path.join(folder, "new"))
        os.rename(moved, os.path.join(folder, "new", "first.lib"))
        report = io.StringIO()
        status = compare(CASES, os.path.join(folder, "new"), ["first.lib"], report)
        summary = ("SUMMARY first.lib: 8 arcs compared, 1 moved by more than 1 ps, largest +5.00 ps on "
                   "din from clk setup_rising (rise_constraint), 0 added, 0 removed")
        if status != 0 or summary not in report.getvalue():
            raise Failed(f"self-test: the report of a 5 ps change lacks its summary\n{report.getvalue()}")
        print("PASS self-test: the report of that change gives its summary")

        # An arc only in the new model, then only in the old
        added = model("added.lib", variant(second_text, ('ways_through : "1 0.21";\n', (
            'ways_through : "1 0.21";\n      timing() {\n        related_pin : "clk";\n'
            '        timing_type : hold_rising;\n        rise_constraint(scalar) {\n'
            '          values("40");\n        }\n      }\n'))))
        changes = liberty_changes(first_lib, added)
        if [label for label, tables in changes.added] != ["test_mode from clk hold_rising"] or changes.removed:
            raise Failed(f"self-test: an arc only in the new model gave added {changes.added}")
        print("PASS self-test: an arc only in the new model is reported as added")
        changes = liberty_changes(added, first_lib)
        if [label for label, tables in changes.removed] != ["test_mode from clk hold_rising"] or changes.added:
            raise Failed(f"self-test: an arc only in the old model gave removed {changes.removed}")
        print("PASS self-test: an arc only in the old model is reported as removed")

        # Models that must be refused
        renamed = model("renamed.lib", variant(second_text, ('pin("din")', 'pin("data_in")')))
        expect_failure(first_lib, renamed, "only in the old model: din", "a renamed pin")
        short = model("short.lib", variant(second_text, ('"56, 92, 204"', '"56, 92"')))
        expect_failure(first_lib, short, "indices call for 3 by 3", "a table smaller than its indices")
        unknown = model("unknown.lib", variant(second_text, ("rise_constraint(template_1)",
                                                             "rise_constraint(template_9)")))
        expect_failure(first_lib, unknown, "unknown template template_9", "a table on an unknown template")
        empty = model("empty.lib", second_text[:second_text.index('  cell ("blk")')] + "}\n")
        expect_failure(first_lib, empty, "holds no cell", "a library without a cell")
        open_group = model("open.lib", second_text.rstrip()[:-1])
        expect_failure(first_lib, open_group, "the file ends inside library", "a library group left open")

        # A missing model
        report = io.StringIO()
        status = compare(CASES, os.path.join(folder, "none"), ["first.lib"], report)
        if status != 1 or "FAIL first.lib: no file" not in report.getvalue():
            raise Failed(f"self-test: a missing model was not refused\n{report.getvalue()}")
        print("PASS self-test: a missing model is refused")

        # Abstracts
        first_lef, second_lef = os.path.join(CASES, "first.lef"), os.path.join(CASES, "second.lef")
        changes = lef_changes(first_lef, second_lef)
        expected = ["obstructions on Metal3", "obstructions on Metal4", "antenna figures on 1 pins"]
        if changes.pin_notes or changes.counts["pins"] != 7 or changes.differing != expected:
            raise Failed(f"self-test: first.lef and second.lef gave {changes.pin_notes + changes.rest_notes}")
        print("PASS self-test: equal pins are found equal, and obstructions are counted on Metal3 and Metal4")
        with open(second_lef) as stream:
            shifted = model("shifted.lef", variant(stream.read(), ("RECT  20.1 0 20.3 0.72", "RECT  20.5 0 20.7 0.72")))
        pin_notes = lef_changes(first_lef, shifted).pin_notes
        if pin_notes != ["PIN din loses Metal4 RECT 20.1 0 20.3 0.72", "PIN din gains Metal4 RECT 20.5 0 20.7 0.72"]:
            raise Failed(f"self-test: a moved pin gave {pin_notes}")
        print("PASS self-test: a moved pin is printed with its old and new shape")


def main():
    parser = argparse.ArgumentParser(description="Compare two releases' abstracts and timing models, arc by arc.")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--old", help="folder of the earlier release's views")
    parser.add_argument("--new", help="folder of the views just built")
    parser.add_argument("--views", nargs="+", default=[])
    args = parser.parse_args()
    if args.selftest:
        try:
            selftest()
        except Failed as error:
            print(f"FAIL {error}")
            return 1
        return 0
    if not (args.old and args.new and args.views):
        parser.error("--old, --new and --views are needed")
    return compare(args.old, args.new, args.views, sys.stdout)


if __name__ == "__main__":
    sys.exit(main())
