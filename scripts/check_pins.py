#!/usr/bin/env python3
# ============================================================================
# check_pins.py  LEF abstract pins against the GDS
# ============================================================================
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

SHOWN          = 10
POSITION_UM    = 0.001
SUPPLY_USES    = ("POWER", "GROUND")
TECH_FILE      = "platforms/asap7/KLayout/asap7.lyt"

# North-edge order of the Ilheus-KMAP Specification, section 6.3, with the
# field widths per lane of the Ilheus-KMAP Interface, section 2
PAIR_FIELDS    = {"pair_in_index": 17, "pair_out_slot": 17, "pair_offset": 5, "pair_valid": 1}
PAIR_LANES     = 8
STREAM_GROUPS  = ("pair_ready", "coord_", "vox_")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the level")
parser.add_argument("--gds", required=True, help="final GDS of the same level")
parser.add_argument("--top", required=True, help="macro and top cell name")
parser.add_argument("--order", help="document with the generated north-edge pin table")
parser.add_argument("--tech", help="KLayout technology file with the LEF/DEF layer map (default: the kit's)")
arguments = parser.parse_args()


def fail(message):
    print(f"pins: FAIL, {message}")
    sys.exit(1)


def need(path, what):
    if not path or not Path(path).is_file():
        fail(f"no {what} at {path}")
    return Path(path)


def show(title, problems):
    if problems:
        print(f"{title}: {len(problems)}")
        for problem in problems[:SHOWN]:
            print(f"  {problem}")
        if len(problems) > SHOWN:
            print(f"  ... and {len(problems) - SHOWN} more")


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
# The flow writes its GDS through the LEF/DEF reader of the technology file, so
# the map of that reader gives drawing, pin and label numbers per metal.

tech_path = arguments.tech
if not tech_path:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set and no --tech is given")
    tech_path = os.path.join(os.environ["FLOW_HOME"], TECH_FILE)
tech_text = need(tech_path, "technology file").read_text()
lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", tech_text, re.S)
mapping = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", lefdef[1])) if lefdef else {}
routing = sorted((name for name in mapping if f"{name}.PIN" in mapping and f"{name}.LABEL" in mapping),
                 key=lambda name: (len(name), name))
if not routing:
    fail(f"{tech_path} maps no layer with pin and label purposes")


def layer_info(entry):
    number, datatype = mapping[entry].split("/")
    return db.LayerInfo(int(number), int(datatype))


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
PIN_STATEMENT = re.compile(r"(DIRECTION|USE|SHAPE|ANTENNA\w*)\b.*;")
LAYER_STATEMENT = re.compile(r"LAYER\s+(\S+)(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+" + NUMBER + r")?\s*;")
RECT_STATEMENT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?" + r"\s+".join([f"({NUMBER})"] * 4) + r"\s*;")

lef_lines = need(arguments.lef, "LEF").read_text().splitlines()
macros = []
pins = {}
unparsed = []
size = None
origin_moved = False
macro = None
pin = None
in_port = False
in_obstruction = False
layer = None
for number, raw in enumerate(lef_lines, 1):
    line = raw.split("#", 1)[0].strip()
    if not line:
        continue
    words = line.split()
    if macro is None:
        if words[0] == "MACRO" and len(words) == 2:
            macros.append(words[1])
            macro = words[1]
        continue
    if words == ["END", macro]:
        macro = None
        continue
    if macro != arguments.top:
        continue
    where = f"{arguments.lef}:{number}"

    # Obstructions
    if in_obstruction:
        in_obstruction = words != ["END"]
        continue
    if pin is None:
        if words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "use": "SIGNAL", "rects": [], "line": number}
            if pin["name"] in pins:
                unparsed.append(f"{where}: pin {pin['name']} given twice")
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "SIZE":
            found = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
            if not found:
                unparsed.append(f"{where}: {line}")
            else:
                size = (float(found[1]), float(found[2]))
        elif words[0] in ("ORIGIN", "FOREIGN"):
            offsets = [float(word) for word in words if re.fullmatch(NUMBER, word)]
            origin_moved = origin_moved or any(offsets)
        continue

    # Pin body
    if in_port:
        if words == ["END"]:
            in_port = False
            layer = None
        elif words[0] == "LAYER" and LAYER_STATEMENT.fullmatch(line):
            layer = words[1]
        elif words[0] == "RECT" and RECT_STATEMENT.fullmatch(line) and layer:
            x1, y1, x2, y2 = (float(value) for value in RECT_STATEMENT.fullmatch(line).groups())
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "CLASS" and line.endswith(";"):
            pass
        else:
            unparsed.append(f"{where}: {line}")
    elif words == ["END", pin["name"]]:
        pins[pin["name"]] = pin
        pin = None
    elif words == ["PORT"]:
        in_port = True
    elif PIN_STATEMENT.fullmatch(line):
        if words[0] == "USE":
            pin["use"] = words[1].rstrip(";")
    else:
        unparsed.append(f"{where}: {line}")

if arguments.top not in macros:
    fail(f"{arguments.lef} has no MACRO {arguments.top} (it has {', '.join(macros) or 'none'})")
if pin is not None or macro is not None:
    fail(f"{arguments.lef} ends inside {'PIN ' + pin['name'] if pin else 'MACRO ' + macro}")
if unparsed:
    show("unparsed LEF lines", unparsed)
    fail(f"{len(unparsed)} {'line' if len(unparsed) == 1 else 'lines'} of MACRO {arguments.top} not understood, "
         f"first {unparsed[0]}")
if origin_moved:
    fail(f"MACRO {arguments.top} has a non-zero ORIGIN or FOREIGN offset, which this check does not apply")
rect_count = sum(len(pin["rects"]) for pin in pins.values())
if not pins or not rect_count:
    fail(f"MACRO {arguments.top} has {len(pins)} pins and {rect_count} rectangles, so nothing was compared")
foreign = sorted({rect[0] for pin in pins.values() for rect in pin["rects"]} - set(routing))
if foreign:
    fail(f"pins on {', '.join(foreign)}, which the layer map of {tech_path} has no pin purpose for")
print(f"lef: MACRO {arguments.top} (of {len(macros)} macros), {len(pins)} pins, {rect_count} rectangles")

# ----------------------------------------------------------------------------
# GDS top cell
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(str(need(arguments.gds, "GDS")))
if not layout.has_cell(arguments.top):
    fail(f"{arguments.gds} has no cell {arguments.top}")
top = layout.cell(arguments.top)
scale = 1.0 / layout.dbu
metal = {name: layout.find_layer(layer_info(name)) for name in routing}
purposes = {name: [index for index in (layout.find_layer(layer_info(entry)) for entry in
                                       (name, f"{name}.PIN", f"{name}.LABEL")) if index is not None]
            for name in routing}


def to_box(rect):
    return db.Box(*(round(value * scale) for value in rect[1:]))


# Labels of the top cell itself, since every child carries its own pin labels
labels = []
for name in routing:
    for index in purposes[name]:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.append((shape.text_string, name, shape.text_pos))
print(f"gds: cell {arguments.top}, {len(labels)} labels on {', '.join(routing)}")

# ----------------------------------------------------------------------------
# Every LEF rectangle has metal and its label
# ----------------------------------------------------------------------------
# A supply pin carries one label per layer on any of its many rectangles, as
# the DEF reader writes one label for each pin.

labels_by_name = {}
for text, name, position in labels:
    labels_by_name.setdefault(text, []).append((name, position))

uncovered = []
unlabelled = []
for pin in pins.values():
    supply = pin["use"] in SUPPLY_USES
    labelled_layers = set()
    for rect in pin["rects"]:
        box = to_box(rect)
        where = f"{pin['name']} {rect[0]} ({rect[1]:g}, {rect[2]:g}) ({rect[3]:g}, {rect[4]:g})"
        if metal[rect[0]] is None:
            uncovered.append(f"{where}: the GDS has no {rect[0]} layer")
        else:
            drawn = db.Region(layout.begin_shapes_touching(top, metal[rect[0]], box))
            missing = db.Region(box) - drawn
            if not missing.is_empty():
                marker = layout.find_layer(layer_info(f"{rect[0]}.PIN"))
                marked = marker is not None and (missing - db.Region(layout.begin_shapes_touching(top, marker, box))).is_empty()
                uncovered.append(f"{where}: {missing.area() / (box.area() or 1):.0%} of it has no drawn {rect[0]}"
                                 f" ({mapping[rect[0]]}){', only the pin marker' if marked else ''}")
        on_rect = any(name == rect[0] and box.contains(position) for name, position in labels_by_name.get(pin["name"], []))
        if on_rect:
            labelled_layers.add(rect[0])
        elif not supply:
            unlabelled.append(f"{where}: no label {pin['name']} on {rect[0]} on it")
    if supply:
        for name in sorted({rect[0] for rect in pin["rects"]} - labelled_layers):
            unlabelled.append(f"{pin['name']}: no label on any of its {name} rectangles")

# ----------------------------------------------------------------------------
# Every GDS pin label names a LEF pin, on that pin
# ----------------------------------------------------------------------------

strays = []
for text, name, position in labels:
    if text not in pins:
        strays.append(f"{text} on {name} at ({position.x / scale:g}, {position.y / scale:g}): no LEF pin of that name")
    elif not any(rect[0] == name and to_box(rect).contains(position) for rect in pins[text]["rects"]):
        strays.append(f"{text} on {name} at ({position.x / scale:g}, {position.y / scale:g}): off every {name} rectangle of the LEF pin")

show("LEF rectangles without GDS metal", uncovered)
show("LEF rectangles without their GDS label", unlabelled)
show("GDS labels that match no LEF pin", strays)
print(f"compared: {rect_count} rectangles of {len(pins)} pins, {len(labels)} GDS labels")

# ----------------------------------------------------------------------------
# North-edge order
# ----------------------------------------------------------------------------

order_problems = []
north_count = 0
field_count = 0


def spec_rank(port, bits):
    if port in PAIR_FIELDS:
        lanes = {bit // PAIR_FIELDS[port] for bit in bits if bit is not None}
        if len(lanes) != 1 or max(lanes) >= PAIR_LANES:
            return None
        return (0, lanes.pop(), list(PAIR_FIELDS).index(port))
    for group, prefix in enumerate(STREAM_GROUPS, 1):
        if port.startswith(prefix):
            return (group,)
    return None


def read_table(path):
    text = need(path, "pin order document").read_text().splitlines()
    starts = [index for index, line in enumerate(text) if line.strip() == ".. north-edge-start"]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} '.. north-edge-start' markers, not one")
    block = []
    for line in text[starts[0] + 1:]:
        if line.startswith(".. "):
            break
        block.append((starts[0] + 2 + len(block), line))
    rules = [index for index, (_, line) in enumerate(block) if re.fullmatch(r"=+( +=+)*\s*", line)]
    if len(rules) != 3:
        fail(f"{path}: the north-edge block holds no simple table with one header row")
    spans = [found.span() for found in re.finditer(r"=+", block[rules[0]][1])]

    def cells(line):
        return [line[start:(spans[column + 1][0] if column + 1 < len(spans) else len(line))].strip()
                for column, (start, _) in enumerate(spans)]

    header = [cell.lower() for cell in cells(block[rules[0] + 1][1])]
    columns = {}
    for key, title in (("field", "field"), ("first", "x first"), ("last", "x last"), ("layer", "layer")):
        matches = [column for column, cell in enumerate(header) if cell.startswith(title)]
        if len(matches) != 1:
            fail(f"{path}: the north-edge table has no single '{title}' column")
        columns[key] = matches[0]
    rows = []
    for number, line in block[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        row = cells(line)
        found = re.fullmatch(r"``(\w+)(?:\[(\d+)(?::(\d+))?\])?``", row[columns["field"]])
        try:
            first = float(row[columns["first"]])
            last = float(row[columns["last"]]) if row[columns["last"]] else first
        except ValueError:
            found = None
        if not found or not row[columns["layer"]]:
            fail(f"{path}:{number}: unreadable row '{line.strip()}'")
        if found[2] is None:
            bits = [None]
        else:
            high = int(found[2])
            low = int(found[3]) if found[3] is not None else high
            bits = list(range(min(low, high), max(low, high) + 1))
        rows.append({"field": row[columns["field"]].strip("`"), "port": found[1], "bits": bits,
                     "first": first, "last": last, "layer": row[columns["layer"]], "line": number})
    if not rows:
        fail(f"{path}: the north-edge table has no rows")
    return rows


def pin_name(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def compare_order(source, found, rows):
    expected = [(pin_name(row["port"], bit), row) for row in rows for bit in row["bits"]]
    fields = {name: row for name, row in expected}
    problems = []
    if len(fields) != len(expected):
        problems.append(f"{source}: the table names a pin twice")
    placed = sorted(found, key=lambda item: item[1])
    names = [name for name, _, _ in placed]
    for name in sorted(set(names) - set(fields)):
        problems.append(f"{source}: {name} is on the north edge but not in the table")
    for name in [name for name, _ in expected if name not in set(names)]:
        problems.append(f"{source}: {name} of {fields[name]['field']} is not on the north edge")
    common = [name for name in names if name in fields]
    wanted = [name for name, _ in expected if name in set(names)]
    for position, (have, want) in enumerate(zip(common, wanted)):
        if have != want:
            problems.append(f"{source}: field {fields[want]['field']} (table line {fields[want]['line']}) is out of "
                            f"order, pin {position + 1} from the west is {have} (field {fields[have]['field']}) "
                            f"where {want} belongs")
            break
    for name, centre, layer in placed:
        row = fields.get(name)
        if row is None:
            continue
        if not row["first"] - POSITION_UM <= centre <= row["last"] + POSITION_UM:
            problems.append(f"{source}: {name} at x = {centre:.3f} um is outside {row['field']}, "
                            f"{row['first']:.3f} to {row['last']:.3f} um")
        if layer != row["layer"]:
            problems.append(f"{source}: {name} is on {layer}, {row['field']} on {row['layer']}")
    return problems


if arguments.order:
    rows = read_table(arguments.order)
    field_count = len(rows)

    # Table against the specification
    previous = None
    for row in rows:
        rank = spec_rank(row["port"], row["bits"])
        if rank is None:
            order_problems.append(f"{arguments.order}:{row['line']}: {row['field']} has no place in the "
                                  f"specification's north-edge order")
        elif previous and rank < previous[0]:
            order_problems.append(f"{arguments.order}:{row['line']}: {row['field']} comes after "
                                  f"{previous[1]['field']}, against the specification's order")
        else:
            if previous and previous[1]["port"] == row["port"] and row["bits"][0] is not None \
                    and row["bits"][0] <= previous[1]["bits"][-1]:
                order_problems.append(f"{arguments.order}:{row['line']}: {row['field']} is not LSB first "
                                      f"after {previous[1]['field']}")
            previous = (rank, row)

    # North signal pins of the LEF
    if not size:
        fail(f"MACRO {arguments.top} has no SIZE, so its north edge is unknown")
    lef_north = []
    for pin in pins.values():
        if pin["use"] in SUPPLY_USES:
            continue
        edge = [rect for rect in pin["rects"] if abs(rect[4] - size[1]) < POSITION_UM]
        if edge:
            lef_north.append((pin["name"], (edge[0][1] + edge[0][3]) / 2, edge[0][0]))
    north_count = len(lef_north)
    order_problems += compare_order("LEF", lef_north, rows)

    # North pin shapes of the GDS, named by their labels
    die_layer = layout.find_layer(layer_info("DIEAREA")) if "DIEAREA" in mapping else None
    die = top.bbox_per_layer(die_layer) if die_layer is not None else db.Box()
    if die.empty():
        fail(f"{arguments.gds} has no die area shape in {arguments.top}")
    gds_north = []
    for name in routing:
        index = layout.find_layer(layer_info(f"{name}.PIN"))
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            box = shape.bbox()
            if box.top != die.top:
                continue
            texts = {text for text, label_layer, position in labels if label_layer == name and box.contains(position)}
            if len(texts) != 1:
                order_problems.append(f"GDS: north pin shape {box} on {name} holds {len(texts)} labels")
                continue
            gds_north.append((texts.pop(), box.center().x / scale, name))
    order_problems += compare_order("GDS", gds_north, rows)
    show("north-edge order", order_problems)
    print(f"order: {len(rows)} fields of {arguments.order}, {north_count} LEF and {len(gds_north)} GDS north pins")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

faults = len(uncovered) + len(unlabelled) + len(strays) + len(order_problems)
summary = f"{len(pins)} pins, {rect_count} rectangles, {len(labels)} labels"
if arguments.order:
    summary += f", {north_count} north pins in {field_count} fields"
if faults:
    first = (uncovered + unlabelled + strays + order_problems)[0]
    print(f"pins: FAIL, {faults} {'mismatch' if faults == 1 else 'mismatches'} in {summary}, first {first}")
    sys.exit(1)
print(f"pins: PASS, {summary} agree between {Path(arguments.lef).name} and {Path(arguments.gds).name}")
