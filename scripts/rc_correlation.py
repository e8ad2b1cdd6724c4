#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py  Pre-route layer RC against extracted parasitics
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

import numpy

TOLERANCE_PERCENT = 5.0
LAYER_SHARE_MIN   = 0.02
SPEF_SCALE        = {"OHM": 1.0, "KOHM": 1000.0, "FF": 1.0, "PF": 1000.0}

parser = argparse.ArgumentParser()
parser.add_argument("--layer-rc", required=True, help="the flow's set_layer_rc script")
parser.add_argument("--def", dest="def_file", help="routed DEF")
parser.add_argument("--spef", help="extracted SPEF of the same layout")
parser.add_argument("--table", help="per-net table in place of DEF and SPEF (net, LAYER_um..., res_ohm, cap_ff)")
parser.add_argument("--tolerance", type=float, default=TOLERANCE_PERCENT)
parser.add_argument("--save", help="write the per-net table here")
arguments = parser.parse_args()


def fail(message):
    print(f"rc_correlation: FAIL, {message}")
    sys.exit(1)


def need(path, what):
    if not path or not Path(path).is_file():
        fail(f"no {what} at {path} (the level has not been routed and extracted yet)")
    return Path(path)


# Pre-route values (kohm/um, fF/um)
estimates = {}
for layer, resistance, capacitance in re.findall(r"set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                                                 need(arguments.layer_rc, "layer RC script").read_text()):
    estimates[layer] = (float(resistance) * 1000.0, float(capacitance))
if not estimates:
    fail(f"{arguments.layer_rc} sets no layer RC")


# Routed lengths per layer and vias per cut, from the DEF
def routed_lengths(path):
    text = path.read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in section[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or "ROUTED" not in statement:
            continue
        counts = nets.setdefault(head[1].replace("\\", ""), {})
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)|(\S+)", segment)
            layer, previous = None, None
            for x, y, word in tokens:
                if word and layer is None:
                    layer = word
                elif x:
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)) if previous else (float(x), float(y))
                    if previous:
                        counts[f"{layer}_um"] = counts.get(f"{layer}_um", 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                    previous = point
                elif word and word not in ("+", "RECT", "MASK", "VIRTUAL", "SHAPE", "STRIPE", "TAPER"):
                    cut = re.search(r"(\d)", word)
                    key = f"V{cut[1]}_count" if cut else "V_count"
                    counts[key] = counts.get(key, 0) + 1
    return nets


# Extracted totals per net, from the SPEF
def extracted(path):
    text = path.read_text()
    r_scale = SPEF_SCALE[re.search(r"\*R_UNIT\s+\S+\s+(\w+)", text)[1].upper()]
    c_scale = SPEF_SCALE[re.search(r"\*C_UNIT\s+\S+\s+(\w+)", text)[1].upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*D_NET", 1)[0], re.M))
    totals = {}
    for block in text.split("*D_NET")[1:]:
        name, capacitance = block.split(None, 2)[:2]
        resistance = 0.0
        section = re.search(r"\*RES(.*?)\*END", block, re.S)
        if section:
            resistance = sum(float(line.split()[3]) for line in section[1].strip().splitlines() if len(line.split()) == 4)
        totals[names.get(name, name).replace("\\", "")] = (resistance * r_scale, float(capacitance) * c_scale)
    return totals


if arguments.table:
    lines = [line for line in need(arguments.table, "net table").read_text().splitlines() if line and not line.startswith("#")]
    columns = lines[0].split("\t")
    rows = [dict(zip(columns, line.split("\t"))) for line in lines[1:]]
else:
    lengths = routed_lengths(need(arguments.def_file, "routed DEF"))
    totals = extracted(need(arguments.spef, "extracted SPEF"))
    rows = [{"net": net, **counts, "res_ohm": totals[net][0], "cap_ff": totals[net][1]} for net, counts in lengths.items() if net in totals]
    if not rows:
        fail("no routed net of the DEF is in the SPEF")
    columns = ["net"] + sorted({key for row in rows for key in row if key.endswith(("_um", "_count"))}) + ["res_ohm", "cap_ff"]
    if arguments.save:
        Path(arguments.save).write_text("\t".join(columns) + "\n" + "".join(
            "\t".join(str(row.get(column, 0)) for column in columns) + "\n" for row in rows))

# Least-squares fit of per-layer values over all nets
layers = [column for column in columns if column.endswith("_um")]
vias = [column for column in columns if column.endswith("_count")]
lengths = numpy.array([[float(row.get(column, 0)) for column in layers] for row in rows])
counts = numpy.array([[float(row.get(column, 0)) for column in vias] for row in rows]).reshape(len(rows), len(vias))
resistance = numpy.array([float(row["res_ohm"]) for row in rows])
capacitance = numpy.array([float(row["cap_ff"]) for row in rows])
fitted_r = numpy.linalg.lstsq(numpy.hstack([lengths, counts]), resistance, rcond=None)[0][:len(layers)]
fitted_c = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
shares = lengths.sum(axis=0) / lengths.sum()

print(f"{'layer':<6} {'share':>6} {'R est':>9} {'R ext':>9} {'dR':>7} {'C est':>8} {'C ext':>8} {'dC':>7}")
failures = []
for index, column in enumerate(layers):
    layer = column[:-3]
    if shares[index] < LAYER_SHARE_MIN:
        print(f"{layer:<6} {100 * shares[index]:>5.1f}%  too little wire to fit")
        continue
    if layer not in estimates:
        fail(f"{layer} carries wire but the flow sets no RC for it")
    r_estimate, c_estimate = estimates[layer]
    r_error = 100.0 * (r_estimate - fitted_r[index]) / fitted_r[index]
    c_error = 100.0 * (c_estimate - fitted_c[index]) / fitted_c[index]
    print(f"{layer:<6} {100 * shares[index]:>5.1f}% {r_estimate:>9.2f} {fitted_r[index]:>9.2f} {r_error:>+6.1f}% "
          f"{c_estimate:>8.4f} {fitted_c[index]:>8.4f} {c_error:>+6.1f}%")
    if abs(r_error) > arguments.tolerance or abs(c_error) > arguments.tolerance:
        failures.append(layer)

print(f"{'nets':<6} {len(rows)}  (R in ohm/um, C in fF/um)")
if failures:
    fail(f"pre-route RC is more than {arguments.tolerance:g}% from extraction on {' '.join(failures)}")
print(f"rc_correlation: PASS, every layer within {arguments.tolerance:g}%")
