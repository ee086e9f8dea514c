#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, SPARE, Failed, box_of, read_def, read_lef, read_settings, tcl_list  # noqa: E402

BEGIN = ".. spare sites begin"
END = ".. spare sites end"


def site_rows(def_path, settings_path, used):
    settings = read_settings(settings_path)
    lefs = [settings["cell_lef"]] + [os.path.join(settings["sram_dir"], "lef", m + ".lef")
                                     for m in tcl_list(settings["macro_masters"])]
    sizes, _ = read_lef(lefs)
    design = read_def(def_path)
    core_x = min(row[1] for row in design["rows"])
    core_y = min(row[2] for row in design["rows"])
    pitch_x, pitch_y = (float(v) for v in tcl_list(settings["spare_pitch"]))
    gates = spare_clock_gates(design)
    sites = {}
    taken = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            sites.setdefault(key, []).append(box_of(component, sizes))
            if name in used:
                taken.setdefault(key, []).append(name[len(f"spare_{key[0]}_{key[1]}_"):])
    missing = sorted(used - set(design["components"]))
    if missing:
        raise Failed(f"used spares not in {def_path}: {', '.join(missing)}")
    if not sites:
        raise Failed(f"no spare cells in {def_path}")
    rows = []
    for (column, row), boxes in sorted(sites.items(), key=lambda item: (item[0][1], item[0][0])):
        flop_gate = [gate for name, gate in gates.items() if name.startswith(f"spare_{column}_{row}_")]
        if len(flop_gate) != 1:
            raise Failed(f"site {column}, {row} has {len(flop_gate)} spare flops with a traced clock, not 1")
        clock = f"``{flop_gate[0]}``" if flop_gate[0] else "none, a leaf net of ``clk``"
        rows.append((f"{column}, {row}",
                     f"{core_x + (column + 0.5) * pitch_x:.2f}, {core_y + (row + 0.5) * pitch_y:.2f}",
                     f"{min(b[0] for b in boxes):.2f}, {min(b[1] for b in boxes):.2f}",
                     f"{max(b[2] for b in boxes):.2f}, {max(b[3] for b in boxes):.2f}",
                     clock, ", ".join(f"``{cell}``" for cell in sorted(taken.get((column, row), []))) or "-"))
    return rows


# The clock gate whose output reaches each spare flop's clock pin, through the
# buffers of the tree, or None where the buffers reach the clock port.
def spare_clock_gates(design):
    driver_of = {}
    input_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                driver_of[net] = inst
            elif pin in ("A", "CLK") and inst != "PIN":
                input_of[(inst, pin)] = net
    gates = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin != "CLK" or not SPARE.match(inst) or "dfrbpq" not in inst:
                continue
            current = net
            for _ in range(32):
                driver = driver_of.get(current)
                if driver is None and any(owner == "PIN" for owner, _ in design["nets"][current]):
                    gates[inst] = None
                    break
                if driver is None:
                    raise Failed(f"the clock of {inst} has no driver on net {current}")
                if design["components"][driver]["master"].startswith("sg13g2_slgcp"):
                    gates[inst] = re.sub(r"\.u_cell$", "", driver)
                    break
                if (driver, "A") not in input_of:
                    raise Failed(f"the clock of {inst} reaches {driver}, neither a buffer nor a clock gate")
                current = input_of[(driver, "A")]
            else:
                raise Failed(f"the clock of {inst} passes more than 32 buffers")
    return gates


def table(rows, run):
    lines = [BEGIN, "", f".. list-table:: Spare sites, die coordinates in um ({run})", "   :header-rows: 1", ""]
    for row in [("Site (column, row)", "Grid point", "Cells, lower left", "Cells, upper right",
                 "Flop's clock gate", "Cells in use")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    lines += ["", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--run", required=True, help="the run that made the DEF, for the caption")
    parser.add_argument("--doc", help="document whose marked table is replaced; else the table is printed")
    parser.add_argument("--used-spares", help="spare cells that a metal-only patch uses, one a line")
    args = parser.parse_args()
    try:
        if not args.run.strip():
            raise Failed("--run must name the run that made the DEF")
        used = set()
        if args.used_spares:
            with open(args.used_spares) as stream:
                used = {line.strip() for line in stream if line.strip()}
            if not used:
                raise Failed(f"{args.used_spares} lists no spare cell")
        text = table(site_rows(args.def_path, args.settings, used), args.run)
        if not args.doc:
            print(text)
            return 0
        with open(args.doc) as stream:
            document = stream.read()
        pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
        if not pattern.search(document):
            raise Failed(f"{args.doc} has no lines '{BEGIN}' and '{END}'")
        with open(args.doc, "w") as stream:
            stream.write(pattern.sub(lambda _: text, document))
    except Failed as fault:
        print(f"FAIL: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
