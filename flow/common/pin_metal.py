#!/usr/bin/env python3
# ============================================================================
# pin_metal.py  Drawn metal under the top cell's pin shapes
# ============================================================================
# The DEF reader writes a pin's full shape on the pin purpose alone, and the
# router's wire covers only its access point, 0.03 to 0.05 um of a pin 0.38 to
# 0.48 um deep. The abstract promises metal over the whole shape, and a wire of
# the next level lands anywhere in it, so the shape is drawn on the metal too.
# Other nets keep their spacing from the pin shape, so the metal breaks no rule
# that the pin shape did not already hold.
import sys

import klayout.db as db

PIN_DATATYPE = 251
METALS       = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

if len(sys.argv) != 3:
    sys.exit("usage: pin_metal.py GDS TOP_CELL")
path, top_name = sys.argv[1:]

layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"pin_metal: no cell {top_name} in {path}")

# Pin shapes of the top cell itself, merged into its drawn metal
added = 0
for name, number in METALS.items():
    pin_index = layout.find_layer(number, PIN_DATATYPE)
    if pin_index is None:
        continue
    pins = db.Region(top.shapes(pin_index))
    if pins.is_empty():
        continue
    drawn_index = layout.layer(number, 0)
    drawn = db.Region(top.shapes(drawn_index))
    missing = pins - drawn
    top.shapes(drawn_index).insert(missing)
    added += missing.count()
    print(f"pin_metal: {name} {pins.count()} pin shapes, {missing.count()} pieces of metal added")

if not added:
    sys.exit(f"pin_metal: no pin shape of {top_name} needed metal, which a routed level cannot be")
layout.write(path)
print(f"pin_metal: {added} pieces written to {path}")
