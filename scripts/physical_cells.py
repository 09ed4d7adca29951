#!/usr/bin/env python3
"""usage: physical_cells.py DEF LIBERTY [--table CSV]
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_liberty(path, masters):
    cells = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                name = match.group(1) if match.group(1) in masters else None
                continue
            if name is None:
                continue
            match = re.match(r"\s*(area|cell_leakage_power)\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                cells.setdefault(name, {})[match.group(1)] = float(match.group(2))
    for master in masters:
        if set(cells.get(master, {})) != {"area", "cell_leakage_power"}:
            fail(f"{path} gives no area or leakage for {master}")
    return cells


def read_components(path):
    units = None
    components = []
    inside = False
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for record in section.group(1).split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", record)
        if not match:
            fail(f"unparsed component '{record[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components.append((name, master, location))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("liberty")
    parser.add_argument("--table")
    args = parser.parse_args()

    components = read_components(args.def_file)
    spares = [c for c in components if c[0].startswith("spare_")]
    if not spares:
        fail(f"{args.def_file} has no spare cells")
    unplaced = [c[0] for c in spares if c[2] is None]
    if unplaced:
        fail(f"{len(unplaced)} spare cells are not placed, first {unplaced[0]}")

    groups = {
        "spare": [c for c in spares if "_tie" not in c[0]],
        "spare tie": [c for c in spares if "_tie" in c[0]],
        "decap": [c for c in components if c[1].startswith("sg13g2_decap_")],
        "fill": [c for c in components if c[1].startswith("sg13g2_fill_")],
    }
    masters = {c[1] for cells in groups.values() for c in cells}
    liberty = read_liberty(args.liberty, masters)

    print(f"{'group':<10} {'master':<18} {'count':>7} {'area um2':>11} {'leakage nW':>11}")
    for group, cells in groups.items():
        counts = {}
        for _, master, _ in cells:
            counts[master] = counts.get(master, 0) + 1
        total_area = total_leakage = 0.0
        for master in sorted(counts):
            area = counts[master] * liberty[master]["area"]
            leakage = counts[master] * liberty[master]["cell_leakage_power"] / 1000.0
            total_area += area
            total_leakage += leakage
            print(f"{group:<10} {master:<18} {counts[master]:>7} {area:>11.1f} {leakage:>11.2f}")
        print(f"{group:<10} {'total':<18} {len(cells):>7} {total_area:>11.1f} {total_leakage:>11.2f}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("# spare cells of skylark_iqc, written by scripts/physical_cells.py from the final DEF\n")
            table.write("# location is the lower left corner in um\n")
            table.write("name,master,x,y,orientation\n")
            for name, master, (x, y, orient) in sorted(spares):
                table.write(f"{name},{master},{x:.2f},{y:.2f},{orient}\n")
        print(f"{len(spares)} spare and tie cells written to {args.table}")


if __name__ == "__main__":
    main()
