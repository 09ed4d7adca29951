#!/usr/bin/env python3
import re
import sys
from collections import Counter

TOLERANCE = 0.001
EDGE_AXIS = {"west": "y", "south": "x", "east": "y", "north": "x"}
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "CLASS", "FOREIGN",
                "SYMMETRY", "SITE", "PROPERTY"}
PIN_LINE = re.compile(r"(DIRECTION|USE) (\w+) ;|ANTENNA\w+ .* ;|PORT|END|LAYER (\w+) ;|RECT (\S+) (\S+) (\S+) (\S+) ;$")
BIT = re.compile(r"(.+)\[(\d+)\]$")


def fail(message):
    sys.exit(f"pin table: FAIL {message}")


def read_lef(path):
    try:
        with open(path) as lef:
            lines = [" ".join(line.split("#")[0].split()) for line in lef]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    macro = size = None
    pins = {}
    pin = obstruction = None
    for number, line in enumerate(lines, 1):
        if pin is not None:
            match = PIN_LINE.match(line)
            if line == f"END {pin['name']}":
                if not pin["direction"] or not pin["rects"]:
                    fail(f"pin {pin['name']} has no direction or no shape (line {number})")
                pins[pin["name"]] = pin
                pin = None
            elif not match:
                fail(f"line {number} of pin {pin['name']} not understood: {line}")
            elif match.group(1) == "DIRECTION":
                pin["direction"] = match.group(2).lower()
            elif match.group(1) == "USE":
                pin["use"] = match.group(2)
            elif match.group(3):
                layer = match.group(3)
            elif match.group(4):
                if layer is None:
                    fail(f"line {number} gives a rectangle of pin {pin['name']} before its layer")
                try:
                    rect = tuple(float(value) for value in match.group(4, 5, 6, 7))
                except ValueError:
                    fail(f"line {number} has a bad rectangle: {line}")
                pin["rects"].append((layer, rect))
        elif obstruction:
            if line == "END":
                obstruction = False
            elif not re.match(r"(LAYER \w+|RECT( \S+){4}) ;$", line):
                fail(f"line {number} of the obstructions not understood: {line}")
        elif line.startswith("MACRO "):
            macro = line.split()[1]
        elif line.startswith("SIZE "):
            match = re.match(r"SIZE (\S+) BY (\S+) ;$", line)
            if not match:
                fail(f"line {number} has a bad size: {line}")
            size = (float(match.group(1)), float(match.group(2)))
        elif line.startswith("PIN "):
            pin = {"name": line.split()[1], "direction": None, "use": "SIGNAL", "rects": []}
            layer = None
        elif line == "OBS":
            obstruction = True
        elif line.startswith("ORIGIN "):
            if line != "ORIGIN 0 0 ;":
                fail(f"line {number} moves the origin, which this table does not follow: {line}")
        elif macro and line == f"END {macro}":
            break
        elif line and line.split()[0] not in HEADER_WORDS:
            fail(f"line {number} not understood: {line}")
    else:
        fail(f"{path} has no complete MACRO")

    if size is None:
        fail(f"{path} gives no SIZE for {macro}")
    if not pins:
        fail(f"{path} has no pins")
    return macro, size, pins


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touches = [edge for edge, hit in (("west", x0), ("south", y0), ("east", width - x1), ("north", height - y1))
               if abs(hit) < TOLERANCE]
    return touches[0] if len(touches) == 1 else None


def signal_rows(pins, size):
    by_edge = {edge: [] for edge in EDGE_AXIS}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            fail(f"pin {name} has {len(pin['rects'])} shapes, one expected")
        layer, rect = pin["rects"][0]
        edge = edge_of(rect, size)
        if edge is None:
            fail(f"pin {name} at {rect} is on no single edge of the {size[0]} x {size[1]} outline")
        x0, y0, x1, y1 = rect
        if EDGE_AXIS[edge] == "y":
            position, shape = (y0 + y1) / 2, (round(y1 - y0, 3), round(x1 - x0, 3))
        else:
            position, shape = (x0 + x1) / 2, (round(x1 - x0, 3), round(y1 - y0, 3))
        by_edge[edge].append((position, name, pin["direction"], layer, shape))

    # consecutive bits of one bus on one layer make one row
    tables = {}
    for edge, entries in by_edge.items():
        groups = []
        for position, name, direction, layer, shape in sorted(entries):
            match = BIT.match(name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = groups[-1] if groups else None
            if last and bit is not None and last["base"] == base and last["direction"] == direction \
                    and last["layer"] == layer:
                last["bits"].append((bit, position))
                last["shapes"].add(shape)
            else:
                groups.append({"base": base, "bits": [(bit, position)], "direction": direction,
                               "layer": layer, "shapes": {shape}})
        if groups:
            tables[edge] = groups
    return tables


def format_group(group):
    bits = group["bits"]
    if bits[0][0] is None:
        return group["base"], f"{bits[0][1]:.2f}"
    indices = sorted(bit for bit, _ in bits)
    if indices != list(range(indices[0], indices[-1] + 1)):
        fail(f"bus {group['base']} is split along its edge (bits {indices})")
    name = f"{group['base']}[{indices[-1]}:{indices[0]}]" if len(bits) > 1 else f"{group['base']}[{indices[0]}]"
    if len(bits) == 1:
        return name, f"{bits[0][1]:.2f}"
    first, last = bits[0], bits[-1]
    return name, f"{first[1]:.2f} (bit {first[0]}) to {last[1]:.2f} (bit {last[0]})"


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            key = (layer, x0, x1)
            low, high = straps.get(key, (y0, y1))
            straps[key] = (min(low, y0), max(high, y1))
        extents = {}
        for (layer, x0, x1), (low, high) in straps.items():
            if high - low < x1 - x0:
                fail(f"supply {name} has a shape on {layer} at x {x0} to {x1} that is not a vertical strap")
            extents.setdefault((layer, low, high), []).append((x0, x1))
        for (layer, low, high), spans in sorted(extents.items(), key=lambda item: min(item[1])):
            widths = {round(x1 - x0, 3) for x0, x1 in spans}
            if len(widths) != 1:
                fail(f"supply {name} on {layer} has straps of several widths {sorted(widths)}")
            width = f"{widths.pop():.2f}"
            for centres, pitch in strap_runs(sorted((x0 + x1) / 2 for x0, x1 in spans)):
                rows.append([name, layer, str(len(centres)), width, f"{pitch:.2f}" if pitch else "",
                             f"{centres[0]:.2f} to {centres[-1]:.2f}" if len(centres) > 1 else f"{centres[0]:.2f}",
                             f"{low:.2f} to {high:.2f}"])
    if not rows:
        fail("no supply pins")
    return rows


def strap_runs(centres):
    """Straps of one extent as runs at the most common pitch, each other strap alone.

    The grid's regular straps share one pitch; a strap off that lattice, such
    as one added at a rail end, stands in a row of its own."""
    steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    if not steps:
        return [(centres, None)]
    pitch = steps.most_common(1)[0][0]
    best = []
    for start in centres:
        lattice = [c for c in centres if abs((c - start) / pitch - round((c - start) / pitch)) * pitch < TOLERANCE * 10]
        if len(lattice) > len(best):
            best = lattice
    runs = []
    run = []
    for centre in best:
        if run and abs(centre - run[-1] - pitch) > TOLERANCE * 10:
            runs.append(run)
            run = []
        run.append(centre)
    runs.append(run)
    result = [(run, pitch if len(run) > 1 else None) for run in runs]
    result += [([centre], None) for centre in centres if centre not in best]
    return sorted(result, key=lambda item: item[0][0])


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines)


def check(text, doc_path):
    """The tables below the marker line of the document must equal those of the abstract, line by line."""
    try:
        doc = open(doc_path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {doc_path}: {error}")
    marker, *tables = text.split("\n")
    head = marker.split(" written by ")[0]
    starts = [number for number, line in enumerate(doc) if line.startswith(head + " written by ")]
    if len(starts) != 1:
        fail(f"{doc_path} has {len(starts)} lines starting '{head} written by', not one")
    published = doc[starts[0] + 1:starts[0] + 1 + len(tables)]
    differ = 0
    for number, (want, have) in enumerate(zip(published, tables), start=starts[0] + 2):
        if want != have:
            differ += 1
            if differ <= 10:
                print(f"FAIL {doc_path}:{number}: published '{want.strip()}', abstract gives '{have.strip()}'")
    if len(published) < len(tables):
        fail(f"{doc_path} ends {len(tables) - len(published)} lines before the tables do")
    if differ:
        fail(f"{differ} lines of the pin tables in {doc_path} differ from the abstract")
    print(f"pin table: PASS, {len(tables)} lines of {doc_path} equal the tables of the abstract")


def main():
    args = sys.argv[1:]
    doc_path = None
    if len(args) == 3 and args[0] == "--check":
        doc_path, args = args[1], args[2:]
    if len(args) != 1:
        sys.exit("usage: scripts/pin_table.py [--check DOC] ABSTRACT.lef")
    path = args[0]
    macro, size, pins = read_lef(path)

    blocks = [f".. pin tables of {macro} written by scripts/pin_table.py from {path}"]
    tables = signal_rows(pins, size)
    shapes = set()
    for edge, groups in tables.items():
        rows = []
        for group in groups:
            name, position = format_group(group)
            rows.append([f"``{name}``", group["direction"], group["layer"], position])
            shapes |= group["shapes"]
        axis = EDGE_AXIS[edge]
        blocks.append(list_table(f"{edge.capitalize()} edge", ["pins", "direction", "layer", f"{axis} (um)"], rows))
    shape_text = " or ".join(f"{along:.2f} um wide and {depth:.2f} um deep" for along, depth in sorted(shapes))
    blocks.append(f"Every signal pin is one rectangle at the edge of the {size[0]:.2f} x {size[1]:.2f} um outline, "
                  f"{shape_text}, and its position is the centre of that rectangle.")
    blocks.append(list_table("Supply straps",
                             ["rail", "layer", "straps", "width (um)", "pitch (um)", "x (um)", "y (um)"],
                             supply_rows(pins)))
    text = "\n\n".join(blocks)
    if doc_path:
        check(text, doc_path)
    else:
        print(text)


if __name__ == "__main__":
    main()
