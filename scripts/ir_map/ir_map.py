import csv
import struct
import sys
import zlib

voltage_file, picture, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
is_ground = "VSS" in voltage_file.split("/")[-1]

# DROP BY CELL PIN
points = []
with open(voltage_file) as handle:
    for row in csv.DictReader(handle):
        if row["Layer"] != "M1":
            continue
        volts = float(row["Voltage"])
        drop = volts if is_ground else supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    sys.exit(f"{voltage_file}: no M1 pin voltages")

# GRID
# One bin for each square micron, holding the worst drop in it, drawn as a
# block of pixels so that the picture is about 400 pixels across.
width_um = int(max(x for x, _, _ in points)) + 1
height_um = int(max(y for _, y, _ in points)) + 1
worst = [[-1.0] * width_um for _ in range(height_um)]
for x, y, drop in points:
    row = height_um - 1 - int(y)
    worst[row][int(x)] = max(worst[row][int(x)], drop)
peak = max(drop for _, _, drop in points)
zoom = max(1, 400 // max(width_um, height_um))
columns = width_um * zoom
rows = height_um * zoom


def colour(drop):
    if drop < 0:
        return (255, 255, 255)
    share = drop / peak if peak > 0 else 0.0
    return (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


# PNG
lines = []
for line in worst:
    pixels = bytes(channel for drop in line for channel in colour(drop) * zoom)
    lines.extend([b"\x00" + pixels] * zoom)
raw = b"".join(lines)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{picture}: worst drop {peak * 1000:.2f} mV ({100 * peak / supply:.3f}%), blue 0 to red {peak * 1000:.2f} mV")
