#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  --  verdict on a strict antenna report
# ============================================================================
#
# $PYTHON_EXE scripts/antenna_strict.py --report X.lyrdb --log X.log \
#   --status EXIT --gds X.gds --top CELL

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# The strict deck holds each gate to the limit wherever its diode is joined
# only by a higher metal. The sign-off command's closing notes for
# ihp-sg13g2 let a ratio up to 220 stand against 200 on such nets.
METAL_LIMIT   = 200.0
METAL_ALLOWED = 220.0
TIMEOUT_EXIT  = 124

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LAYER_TAGS = dict(zip(["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"], METALS))
LAYER_TAGS.update(zip(["v1", "v2", "v3", "v4", "tv1", "tv2"], VIAS))

# Cumulative ratio that each rule of the deck compares
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS   = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                             "sum_v1_tv2"]))

RULES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
RULES.update({f"Ant.b_{name}": tag for name, tag in METAL_SUMS.items()})
RULES.update({f"Ant.e_{name}": tag for name, tag in METAL_SUMS.items()})
RULES.update({f"Ant.d_{name}": tag for name, tag in VIA_SUMS.items()})
RULES.update({f"Ant.f_{name}": tag for name, tag in VIA_SUMS.items()})


def fail(message):
    print(f"check-antenna-strict: {message}")
    print("FAIL")
    sys.exit(1)


def log_tail(path, lines=8):
    if os.path.isfile(path):
        for line in open(path, errors="replace").read().splitlines()[-lines:]:
            print(f"  | {line}")


# ---- arguments and the run's exit -------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--status", required=True, type=int)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

print(f"strict antenna report {args.report}")
if args.status == TIMEOUT_EXIT:
    log_tail(args.log)
    fail(f"klayout timed out, see {args.log}")
if args.status != 0:
    log_tail(args.log)
    fail(f"klayout exited with {args.status}, see {args.log}")
if not os.path.isfile(args.report):
    fail(f"no report {args.report}")

# ---- report ----------------------------------------------------------------
database = rdb.ReportDatabase()
try:
    database.load(args.report)
except RuntimeError as error:
    fail(f"report cannot be read: {error}")

if database.top_cell_name != args.top:
    fail(f"report is of cell '{database.top_cell_name}', expected '{args.top}'")

# Every rule of the deck registers its category when it runs, so a missing
# one means that the deck did not reach it.
categories = {}
for category in database.each_category():
    if any(True for _ in category.each_sub_category()):
        fail(f"category {category.name()} has sub-categories, which this script does not read")
    categories[category.rdb_id()] = category
names = {category.name() for category in categories.values()}
unknown = sorted(names - set(RULES))
missing = sorted(set(RULES) - names)
if unknown:
    fail(f"categories not understood: {' '.join(unknown)}")
if missing:
    fail(f"categories missing from the report: {' '.join(missing)}")

# The allowance of 220 stands against a limit of 200, so a deck with another
# limit is refused.
for category in categories.values():
    if category.name().startswith("Ant.b_"):
        limit = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.description)
        if not limit or float(limit.group(1)) != METAL_LIMIT:
            fail(f"{category.name()} states '{category.description}', expected a limit of {METAL_LIMIT:g}")


# ---- positions in the top cell ---------------------------------------------
# In deep mode an item can stand in a child cell, and then holds for every
# placement of that cell. The report records only one of them, so the
# placements are read from the layout's hierarchy. Only the outlines
# (prBoundary) are loaded.
layout = db.Layout()
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
options.layer_map.map(db.LayerInfo(189, 0), 0)
options.layer_map.map(db.LayerInfo(189, 4), 1)
options.create_other_layers = False
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    fail(f"layout cannot be read: {error}")
if not layout.has_cell(args.top):
    fail(f"no cell {args.top} in {args.gds}")
top_cell = layout.cell(args.top)

# Blocks and macros are the top's children that hold cells of their own.
blocks = [(instance.cell.name, instance.dbbox()) for instance in top_cell.each_inst()
          if instance.cell.child_cells() > 0 and not instance.dbbox().empty()]


def block_at(x, y):
    for name, box in blocks:
        if box.contains(db.DPoint(x, y)):
            return f"{name}@{box.left:g},{box.bottom:g}"
    return "-"


def recorded(cell_id, depth=0):
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name and not cell.variant():
        return [None]
    references = list(cell.each_reference())
    if not references or depth > 64:
        fail(f"cell {cell.qname()} has no path to the top cell")
    found = []
    for reference in references:
        for parent in recorded(reference.parent_cell_id, depth + 1):
            found.append(reference.trans if parent is None else parent * reference.trans)
    return found


def layout_placements(cell_id):
    cell = database.cell_by_id(cell_id)
    found = recorded(cell_id)
    if found[0] is None:
        return found
    if cell.variant():
        print(f"cell {cell.qname()} is a variant, listed at the {len(found)} placements that the report records")
        return found
    name = cell.layout_name() or cell.name()
    if not layout.has_cell(name):
        fail(f"report cell {name} is not in {args.gds}")
    iterator = db.RecursiveInstanceIterator(layout, top_cell)
    iterator.targets = [layout.cell(name).cell_index()]
    iterator.all_targets_enabled = False
    found = []
    while not iterator.at_end():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    if not found:
        fail(f"report cell {name} is not placed in {args.top}")
    return found


placement_cache = {}


def placements(cell_id):
    if cell_id not in placement_cache:
        placement_cache[cell_id] = layout_placements(cell_id)
    return placement_cache[cell_id]


# ---- items -----------------------------------------------------------------
gates = {}
others = []
for item in database.each_item():
    rule = categories[item.category_id()].name()
    cell = database.cell_by_id(item.cell_id()).qname()
    shapes = []
    ratios = {}
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_float() and value.tag_id:
            ratios[database.tag_name(value.tag_id)] = value.float()
        else:
            fail(f"{rule} item in {cell}: value not understood: {value}")
    if len(shapes) != 1:
        fail(f"{rule} item in {cell} has {len(shapes)} shapes, expected one")

    for trans in placements(item.cell_id()):
        shape = shapes[0] if trans is None else trans * shapes[0]
        box = shape.bbox()
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        tag = RULES[rule]
        if tag is None:
            others.append((rule, cell, key, None))
            continue
        if tag not in ratios:
            fail(f"{rule} item in {cell} at {key[0]:.3f} {key[1]:.3f} carries no {tag}")
        if not rule.startswith("Ant.b_"):
            others.append((rule, cell, key, ratios[tag]))
            continue
        gate = gates.setdefault(key, {"cell": cell, "rules": set(), "ratio": 0.0, "ratios": {},
                                      "area": shape.area()})
        gate["rules"].add(rule.split("_", 1)[1])
        gate["ratio"] = max(gate["ratio"], ratios[tag])
        gate["ratios"].update((name, number) for name, number in ratios.items() if name.endswith("_ratio"))

# ---- gates into nets -------------------------------------------------------
# The deck's ratios belong to a net, so gates with equal ratios that stand
# within a few microns of each other are taken as the gates of one net.
NET_REACH = 5.0


def reach(box, key):
    return max(key[0] - box[2], box[0] - key[2], key[1] - box[3], box[1] - key[3], 0.0)


nets = []
for key, gate in sorted(gates.items()):
    signature = (gate["cell"], round(gate["ratio"], 6), tuple(sorted((name, round(number, 6))
                                                               for name, number in gate["ratios"].items())))
    net = next((net for net in nets if net["signature"] == signature and reach(net["box"], key) <= NET_REACH), None)
    if net is None:
        nets.append({"signature": signature, "box": key, "gates": 1, "area": gate["area"], "gate": gate,
                     "rules": set(gate["rules"])})
        continue
    net["box"] = (min(net["box"][0], key[0]), min(net["box"][1], key[1]),
                  max(net["box"][2], key[2]), max(net["box"][3], key[3]))
    net["gates"] += 1
    net["area"] += gate["area"]
    net["rules"] |= gate["rules"]

# ---- listing ---------------------------------------------------------------
print(f"{'x':>10} {'y':>9} {'gates':>5} {'area um2':>8}  {'flagged on':<18} {'ratio':>7}  {'verdict':<21} "
      f"{'by layer':<50} inside")
violations = 0
allowed = 0
for net in sorted(nets, key=lambda net: (-net["gate"]["ratio"], net["box"])):
    gate = net["gate"]
    flagged = sorted(net["rules"], key=METALS.index)
    span = flagged[0] if len(flagged) == 1 else f"{flagged[0]}..{flagged[-1]}"
    layers = sorted(((LAYER_TAGS.get(name.removesuffix("_ratio")), number)
                     for name, number in gate["ratios"].items()), key=lambda entry: -entry[1])
    layers = ", ".join(f"{layer} {number:.1f}" for layer, number in layers if layer in METALS and number >= 0.05)
    if gate["ratio"] > METAL_ALLOWED:
        verdict = "violation"
        violations += 1
    else:
        verdict = f"allowed, at most {METAL_ALLOWED:g}"
        allowed += 1
    box = net["box"]
    center_x = (box[0] + box[2]) / 2
    center_y = (box[1] + box[3]) / 2
    print(f"{center_x:10.3f} {center_y:9.3f} {net['gates']:5d} {net['area']:8.4f}  {span:<18} "
          f"{gate['ratio']:7.1f}  {verdict:<21} {layers:<50} {block_at(center_x, center_y)}")

# Every other rule has no allowance.
for rule, cell, key, ratio in sorted(others, key=lambda entry: entry[:3]):
    shown = "" if ratio is None else f"{ratio:7.1f}"
    center_x = (key[0] + key[2]) / 2
    center_y = (key[1] + key[3]) / 2
    print(f"{center_x:10.3f} {center_y:9.3f} {'':5} {'':8}  {rule:<18} {shown:>7}  {'violation':<21} {'':<50} "
          f"{block_at(center_x, center_y)}")

# ---- verdict ---------------------------------------------------------------
print(f"nets over the metal limit of {METAL_LIMIT:g}: {violations} above {METAL_ALLOWED:g} "
      f"and {allowed} from {METAL_LIMIT:g} to {METAL_ALLOWED:g}")
print(f"items of other rules: {len(others)}")
if violations or others:
    print("FAIL")
    sys.exit(1)
print("PASS")
