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
FIT_RESIDUAL_R    = 0.10
FIT_RESIDUAL_C    = 0.25
SPEF_UNITS        = {"OHM": 1.0, "KOHM": 1000.0, "FF": 1.0, "PF": 1000.0, "NF": 1.0e6}

parser = argparse.ArgumentParser()
parser.add_argument("--layer-rc", required=True, help="the flow's set_layer_rc script")
parser.add_argument("--wires", required=True, help="routed length per layer and cuts per net (scripts/routed_wires.tcl)")
parser.add_argument("--spef", required=True, help="extracted SPEF of the same layout")
parser.add_argument("--tolerance", type=float, default=TOLERANCE_PERCENT)
arguments = parser.parse_args()


def fail(message):
    print(f"rc_correlation: FAIL, {message}")
    sys.exit(1)


def need(path, what):
    if not path or not Path(path).is_file():
        fail(f"no {what} at {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


# Pre-route values (ohm/um, fF/um, ohm per cut)
# set_layer_rc takes the Liberty units of the kit, which are kohm and fF.
text = need(arguments.layer_rc, "layer RC script").read_text()
estimates = {layer: (1000.0 * float(r), float(c)) for layer, r, c in
             re.findall(r"set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)}
via_ohms = {cut: 1000.0 * float(r) for cut, r in re.findall(r"set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)", text)}
if not estimates or not via_ohms:
    fail(f"{arguments.layer_rc} sets no layer or no via RC")

# Routed wires
lines = [line for line in need(arguments.wires, "wire table").read_text().splitlines() if line and not line.startswith("#")]
if not lines:
    fail(f"{arguments.wires} is empty")
columns = lines[0].split("\t")
layers = [column[:-3] for column in columns if column.endswith("_um")]
cuts = [column[:-5] for column in columns if column.endswith("_cuts")]
if columns[:2] != ["net", "wide"] or not layers or not cuts:
    fail(f"{arguments.wires} has no net, wide, LAYER_um and CUT_cuts columns")
wires = {}
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != len(columns):
        fail(f"{arguments.wires}: unreadable line '{line}'")
    wires[plain(fields[0])] = fields

# Extracted totals per net
spef = need(arguments.spef, "extracted SPEF").read_text()
units = {}
for kind in ("R", "C"):
    found = re.search(rf"^\*{kind}_UNIT\s+(\S+)\s+(\w+)", spef, re.M)
    if not found or found[2].upper() not in SPEF_UNITS:
        fail(f"{arguments.spef} has no readable *{kind}_UNIT")
    units[kind] = number(found[1], arguments.spef) * SPEF_UNITS[found[2].upper()]
header, _, nets_text = spef.partition("*D_NET")
names = dict(re.findall(r"^(\*\d+)\s+(\S+)", header.partition("*NAME_MAP")[2], re.M))
extracted = {}
for block in nets_text.split("*D_NET"):
    fields = block.split(None, 2)
    section = re.search(r"^\*RES\s*$(.*?)^\*END", block, re.M | re.S)
    if len(fields) < 2:
        fail(f"{arguments.spef}: unreadable net '{block[:60]}'")
    resistance = 0.0
    for entry in (section[1].split("\n") if section else []):
        entry = entry.split()
        if not entry:
            continue
        if len(entry) != 4:
            fail(f"{arguments.spef}: unreadable resistor '{' '.join(entry)}'")
        resistance += number(entry[3], arguments.spef)
    extracted[plain(names.get(fields[0], fields[0]))] = (resistance * units["R"], number(fields[1], arguments.spef) * units["C"])

# Nets of default width, found in both
# Via cuts are taken out of the extracted R at the per-cut values that the flow
# and the extraction share, because a cut (17.2 ohm on V1) outweighs a micron of
# wire and swamps a fit that leaves them in.
lengths, wire_ohms, wire_caps = [], [], []
wide = missing = 0
for net, fields in wires.items():
    row = dict(zip(columns, fields))
    if net not in extracted:
        missing += 1
        continue
    if row["wide"] != "0":
        wide += 1
        continue
    length = [number(row[f"{layer}_um"], arguments.wires) for layer in layers]
    if sum(length) == 0.0:
        continue
    via_resistance = 0.0
    for cut in cuts:
        count = number(row[f"{cut}_cuts"], arguments.wires)
        if count and cut not in via_ohms:
            fail(f"net {net} has {cut} cuts, but the flow sets no resistance for {cut}")
        via_resistance += count * via_ohms.get(cut, 0.0)
    lengths.append(length)
    wire_ohms.append(extracted[net][0] - via_resistance)
    wire_caps.append(extracted[net][1])
if missing > 0.05 * len(wires):
    fail(f"{missing} of {len(wires)} routed nets are not in {arguments.spef}, so the SPEF is not of this layout")
if len(lengths) < 10 * len(layers):
    fail(f"only {len(lengths)} nets to fit")

# Least-squares fit over the layers that carry wire
lengths = numpy.array(lengths)
wire_ohms = numpy.array(wire_ohms)
wire_caps = numpy.array(wire_caps)
used = lengths.sum(axis=0) > 0.0
shares = lengths.sum(axis=0) / lengths.sum()
fitted_r = numpy.zeros(len(layers))
fitted_c = numpy.zeros(len(layers))
fitted_r[used] = numpy.linalg.lstsq(lengths[:, used], wire_ohms, rcond=None)[0]
fitted_c[used] = numpy.linalg.lstsq(lengths[:, used], wire_caps, rcond=None)[0]
residual_r = numpy.median(numpy.abs(wire_ohms - lengths @ fitted_r) / numpy.maximum(numpy.abs(wire_ohms), 1.0))
residual_c = numpy.median(numpy.abs(wire_caps - lengths @ fitted_c) / numpy.maximum(wire_caps, 1e-3))

print("Pre-route R and C of the flow against the per-um values fitted to the extracted nets")
print(f"{'layer':<6} {'share':>6} {'R est':>8} {'R ext':>8} {'dR':>7} {'C est':>7} {'C ext':>7} {'dC':>7}")
failures = []
for index, layer in enumerate(layers):
    if shares[index] < LAYER_SHARE_MIN:
        if shares[index] > 0.0:
            print(f"{layer:<6} {100 * shares[index]:>5.1f}%  too little wire to fit")
        continue
    if layer not in estimates:
        fail(f"{layer} carries wire but the flow sets no RC for it")
    if fitted_r[index] <= 0.0 or fitted_c[index] <= 0.0:
        fail(f"the fit gives {layer} R {fitted_r[index]:.2f} ohm/um and C {fitted_c[index]:.4f} fF/um, which is no measurement")
    r_estimate, c_estimate = estimates[layer]
    r_error = 100.0 * (r_estimate - fitted_r[index]) / fitted_r[index]
    c_error = 100.0 * (c_estimate - fitted_c[index]) / fitted_c[index]
    print(f"{layer:<6} {100 * shares[index]:>5.1f}% {r_estimate:>8.2f} {fitted_r[index]:>8.2f} {r_error:>+6.1f}% "
          f"{c_estimate:>7.4f} {fitted_c[index]:>7.4f} {c_error:>+6.1f}%")
    if abs(r_error) > arguments.tolerance or abs(c_error) > arguments.tolerance:
        failures.append(layer)

print(f"{len(lengths)} nets fitted, {wide} with a non-default rule left out, R in ohm/um, C in fF/um")
print(f"median fit residual per net: R {100 * residual_r:.1f}%, C {100 * residual_c:.1f}%")
# C follows each net's own neighbours, so its residual bar is wider than R's.
if residual_r > FIT_RESIDUAL_R or residual_c > FIT_RESIDUAL_C:
    fail(f"per-layer values miss the nets by a median {100 * residual_r:.0f}% (R) and {100 * residual_c:.0f}% (C), "
         "so the fit is no measurement")
if failures:
    fail(f"pre-route RC is more than {arguments.tolerance:g}% from extraction on {' '.join(failures)}")
print(f"rc_correlation: PASS, every layer within {arguments.tolerance:g}%")
