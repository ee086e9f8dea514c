#!/usr/bin/env python3
"""Compare two releases' abstracts and timing models, arc by arc."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
BUS = re.compile(r'^\s*bus\("([^"]+)"\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(\w+)\s*\(")


def liberty_changes(old_path, new_path):
    """Numbers that differ, by pin, related pin and timing type."""
    old_lines = Path(old_path).read_text().splitlines()
    new_lines = Path(new_path).read_text().splitlines()
    if len(old_lines) != len(new_lines):
        raise ValueError(f"{new_path} has {len(new_lines)} lines, {old_path} {len(old_lines)}")
    changes = {}
    pin = related = kind = table = ""
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            raise ValueError(f"line {number} differs in more than its numbers:\n  {old}\n  {new}")
        for pattern in (PIN, BUS):
            match = pattern.match(old)
            if match:
                pin, related, kind = match.group(1), "", ""
        match = RELATED.match(old)
        if match:
            related = match.group(1)
        match = TYPE.match(old)
        if match:
            kind = match.group(1)
        match = TABLE.match(old)
        if match:
            table = match.group(1)
        if old == new:
            continue
        for before, after in zip(NUMBER.findall(old), NUMBER.findall(new)):
            before, after = float(before), float(after)
            if before == after:
                continue
            key = (pin, related, kind or table)
            worst = changes.get(key, (0.0, 0.0))
            change = after - before
            if abs(change) > abs(worst[0]):
                worst = (change, before)
            changes[key] = worst
    return changes


def compare(old_dir, new_dir, views, out):
    status = 0
    for view in views:
        old_path, new_path = Path(old_dir) / view, Path(new_dir) / view
        for path in (old_path, new_path):
            if not path.is_file():
                print(f"FAIL {view}: no file {path}", file=out)
                status = 1
        if status:
            continue
        if old_path.read_bytes() == new_path.read_bytes():
            print(f"SAME {view}", file=out)
            continue
        if view.endswith(".lef"):
            print(f"DIFFERS {view}", file=out)
            continue
        try:
            changes = liberty_changes(old_path, new_path)
        except ValueError as error:
            print(f"FAIL {view}: {error}", file=out)
            status = 1
            continue
        largest = max(changes.items(), key=lambda item: abs(item[1][0]))
        print(f"CHANGED {view}: {len(changes)} arcs, largest {largest[1][0] * 1000:+.2f} ps "
              f"on {'/'.join(part for part in largest[0] if part)}", file=out)
        for key, (change, before) in sorted(changes.items(), key=lambda item: -abs(item[1][0])):
            print(f"  {change * 1000:+8.3f} ps  {'/'.join(part for part in key if part)}", file=out)
    return status


def selftest():
    lines = ['library("x") {', '  pin("a") {', '    timing() {', '      related_pin : "clk";',
             '      timing_type : setup_rising;', '      rise_constraint("t") {',
             '        values("0.100,0.200");', "      }", "    }", "  }", "}"]
    with tempfile.TemporaryDirectory() as folder:
        old, new, dropped = Path(folder, "old"), Path(folder, "new"), Path(folder, "dropped")
        for path in (old, new, dropped):
            path.mkdir()
        (old / "m.lib").write_text("\n".join(lines) + "\n")
        (new / "m.lib").write_text("\n".join(lines).replace("0.200", "0.205") + "\n")
        (dropped / "m.lib").write_text("\n".join(lines).replace('pin("a")', 'pin("b")') + "\n")
        moved = liberty_changes(old / "m.lib", new / "m.lib")
        change = moved.get(("a", "clk", "setup_rising"), (0.0, 0.0))[0]
        if len(moved) != 1 or abs(change - 0.005) > 1e-9:
            print("FAIL self-test: a 5 ps change of one arc was not reported")
            return 1
        print("PASS self-test: a 5 ps change of one arc is reported on that arc")
        if compare(old, dropped, ["m.lib"], open("/dev/null", "w")) == 0:
            print("FAIL self-test: a model with a renamed pin was not refused")
            return 1
        print("PASS self-test: a model with a renamed pin is refused")
        if compare(old, Path(folder, "missing"), ["m.lib"], open("/dev/null", "w")) == 0:
            print("FAIL self-test: a missing model was not refused")
            return 1
        print("PASS self-test: a missing model is refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--old", help="folder of the earlier release's views")
    parser.add_argument("--new", help="folder of the views just built")
    parser.add_argument("--views", nargs="+", default=[])
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not (args.old and args.new and args.views):
        parser.error("--old, --new and --views are needed")
    return compare(args.old, args.new, args.views, sys.stdout)


if __name__ == "__main__":
    sys.exit(main())
