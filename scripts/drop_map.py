# ============================================================================
# drop_map.py  Static drop map of a rail from the sign-off voltages
# ============================================================================
# Run as: python3 scripts/drop_map.py IR_DIR NET SUPPLY_V OUT.png
import csv
import struct
import sys
import zlib

import numpy

BIN_UM = 2.0

if len(sys.argv) != 5:
    sys.exit("usage: drop_map.py IR_DIR NET SUPPLY_V OUT.png")
folder, net, supply, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# Drop at every supply pin
points = []
with open(f"{folder}/{net}.voltage.csv") as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = supply - volts if net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"drop_map: no voltages in {folder}/{net}.voltage.csv")
data = numpy.array(points)

# Worst drop in each bin, north up
columns = int(numpy.ceil(data[:, 0].max() / BIN_UM)) + 1
rows = int(numpy.ceil(data[:, 1].max() / BIN_UM)) + 1
grid = numpy.full((rows, columns), numpy.nan)
for x, y, drop in data:
    row, column = rows - 1 - int(y / BIN_UM), int(x / BIN_UM)
    if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
        grid[row, column] = drop
worst = numpy.nanmax(grid)

# Blue to red over 0 to the worst drop, empty bins grey
scale = numpy.nan_to_num(grid / worst, nan=-1.0)
image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
image[..., 0] = numpy.where(scale < 0, 96, 255 * numpy.clip(scale, 0, 1))
image[..., 1] = numpy.where(scale < 0, 96, 255 * (1 - numpy.abs(2 * numpy.clip(scale, 0, 1) - 1)))
image[..., 2] = numpy.where(scale < 0, 96, 255 * (1 - numpy.clip(scale, 0, 1)))
image = image.repeat(2, axis=0).repeat(2, axis=1)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


height, width = image.shape[:2]
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))
with open(out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"drop_map: {net} worst {worst * 1000:.2f} mV ({100 * worst / supply:.2f}%), {width} x {height} pixels in {out}")
