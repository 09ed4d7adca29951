import argparse
import glob
import os
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Kit DRC markers of the design against those of its SRAMs alone.")
parser.add_argument("run", help="deck run folder of the design")
parser.add_argument("gds", help="GDS of the design")
parser.add_argument("alone", nargs="+", help="deck run folder of one SRAM alone, named after its master")
args = parser.parse_args()

failures = Counter()


def fail(message):
    failures[message] += 1


def value_box(value):
    if value.is_box():
        return value.box()
    for is_shape, shape in ((value.is_polygon, value.polygon), (value.is_path, value.path), (value.is_edge, value.edge),
                            (value.is_edge_pair, value.edge_pair), (value.is_text, value.text)):
        if is_shape():
            return shape().bbox()
    return None


# markers of one deck run as rule, cell and box in um
def read_run(folder):
    if not os.path.isdir(folder):
        fail("no deck run %s" % folder)
        return None, set(), []

    # A table that crashed is only logged, and the others are merged without it.
    logs = glob.glob(os.path.join(folder, "drc_run_*.log"))
    if len(logs) != 1:
        fail("%d deck logs in %s, one expected" % (len(logs), folder))
    for log in logs:
        text = open(log).read()
        if "Total DRC Run time" not in text:
            fail("deck run %s did not finish" % folder)
        for line in text.splitlines():
            if "generated an exception" in line:
                fail("table %s of %s crashed" % (line.split("|")[-1].split()[0], folder))
            elif "Traceback" in line:
                fail("deck run %s logged a traceback" % folder)

    reports = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not reports:
        fail("no report database in %s" % folder)
    top_cells = set()
    rules = set()
    markers = []
    for report in reports:
        database = rdb.ReportDatabase("")
        try:
            database.load(report)
        except RuntimeError as error:
            fail("unreadable report %s: %s" % (report, error))
            continue
        top_cells.add(database.top_cell_name)
        rules |= {category.path().replace("'", "") for category in database.each_category()}
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).path().replace("'", "")
            cell = database.cell_by_id(item.cell_id())
            boxes = [box for box in map(value_box, item.each_value()) if box is not None]

            # Each instance of a cell variant has its own markers, and the
            # report names only one of them.
            if cell.variant():
                fail("%s marker in cell variant %s of %s cannot be placed" % (rule, cell.qname(), report))
            elif not boxes:
                fail("%s marker without geometry in %s" % (rule, report))
            else:
                markers.append((rule, cell.name(), sum(boxes[1:], boxes[0])))
    if len(top_cells) > 1:
        fail("reports in %s disagree on the top cell: %s" % (folder, " ".join(sorted(top_cells))))
    return (top_cells.pop() if top_cells else None), rules, markers


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit("FAIL unreadable layout %s: %s" % (args.gds, error))
placement_cache = {}


# every placement of a cell in a top cell, through arrays too
def placements(cell_index, top_index):
    if cell_index == top_index:
        return [db.ICplxTrans()]
    if (cell_index, top_index) not in placement_cache:
        result = []
        for parent in layout.cell(cell_index).each_parent_inst():
            for above in placements(parent.parent_cell_index(), top_index):
                result += [above * trans for trans in parent.child_inst().cell_inst.each_cplx_trans()]
        placement_cache[(cell_index, top_index)] = result
    return placement_cache[(cell_index, top_index)]


# A marker stays in a cell when every instance of the cell has it, so one
# between two instances can come back from each of them. Markers are counted
# once per rule and box.
def flat_markers(top, markers):
    for rule, cell_name, box in markers:
        cell = layout.cell(cell_name)
        if cell is None:
            fail("%s marker in cell %s, which %s does not hold" % (rule, cell_name, args.gds))
            continue
        cell_placements = placements(cell.cell_index(), top.cell_index())
        if not cell_placements:
            fail("%s marker in cell %s, which is not placed in %s" % (rule, cell_name, top.name))
        for trans in cell_placements:
            yield rule, box.to_itype(layout.dbu).transformed(trans)


# design run
top_name, rules, markers = read_run(args.run)
top = layout.cell(top_name) if top_name else None
if top_name and top is None:
    fail("no cell %s in %s" % (top_name, args.gds))

# SRAM instances and their masters alone
alone_runs = {os.path.basename(os.path.normpath(folder)): folder for folder in args.alone}
instances = []
for instance in top.each_inst() if top else []:
    master = instance.cell.name
    location = "%s at %s" % (master, instance.dtrans)
    if master not in alone_runs:
        if master.startswith("RM_IHPSG13"):
            fail("no alone run of %s" % location)
    elif instance.is_regular_array():
        fail("SRAM array %s" % location)
    else:
        instances.append((instance.property(1) or location, master, instance.bbox()))
if top and not instances:
    fail("no SRAM instance in %s of %s" % (top_name, args.gds))

alone = {}
for master in sorted({master for _, master, _ in instances}):
    alone_top, alone_rules, alone_markers = read_run(alone_runs[master])
    if alone_top not in (None, master):
        fail("alone run %s is of %s" % (alone_runs[master], alone_top))

    # Both runs list every rule of the deck, with or without markers.
    if rules and alone_rules and rules != alone_rules:
        fail("rules of %s and of %s differ: %s" % (args.run, alone_runs[master], " ".join(sorted(rules ^ alone_rules))))
    alone[master] = Counter(rule for rule, _ in set(flat_markers(layout.cell(master), alone_markers)))

# A marker belongs to the one SRAM whose box holds it. A marker across an
# abutment, or in the overlap of two boxes, is outside.
outside = Counter()
inside = {name: Counter() for name, _, _ in instances}
for rule, box in set(flat_markers(top, markers)) if top else []:
    owners = [name for name, _, sram_box in instances if box.inside(sram_box)]
    if len(owners) == 1:
        inside[owners[0]][rule] += 1
    else:
        outside[rule] += 1

print("%-32s %8s" % ("rule", "outside"))
for rule in sorted(outside):
    print("%-32s %8d" % (rule, outside[rule]))
    fail("%s: %d markers outside the SRAMs" % (rule, outside[rule]))
if not outside:
    print("%-32s %8d" % ("none", 0))

print()
print("%-22s %-32s %-32s %8s %8s" % ("instance", "master", "rule", "design", "alone"))
for name, master, _ in sorted(instances, key=lambda entry: entry[0]):
    for rule in sorted(set(inside[name]) | set(alone[master])) or ["none"]:
        print("%-22s %-32s %-32s %8d %8d" % (name, master, rule, inside[name][rule], alone[master][rule]))
        if inside[name][rule] != alone[master][rule]:
            fail("%s %s: %d markers, %d in %s alone" % (name, rule, inside[name][rule], alone[master][rule], master))
print()

for message, count in failures.items():
    print("FAIL " + message + (" (%d times)" % count if count > 1 else ""))
if failures:
    sys.exit(1)
print("PASS kit DRC: no marker outside the SRAMs, and the %d markers in %d SRAM instances match their masters alone"
      % (sum(sum(counts.values()) for counts in inside.values()), len(instances)))
