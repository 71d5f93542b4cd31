# Routing congestion picture

import struct
import sys
import zlib

guide_file, target = sys.argv[1], sys.argv[2]

# Tracks and reserve by layer
# The headless router keeps no heat map, so usage is counted from the route guides: every guide of a net
# takes one track in each tile that it covers, against the tracks left after the layer adjustment.
pitches = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
vertical = {"Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
adjustments = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}

# Read the guides
boxes = []
net = 0
with open(guide_file) as guides:
    for line in guides:
        words = line.split()
        if words == [")"]:
            net += 1
        elif len(words) == 5 and words[4] in pitches:
            boxes.append(tuple(float(word) for word in words[:4]) + (words[4], net))
if not boxes:
    sys.exit("no guides in " + guide_file)
units = 1000.0 if max(box[2] for box in boxes) > 100000 else 1.0
# Take the tile from the most common guide width, since guides at the die edge are cut short.
widths = {}
for box in boxes:
    width = round(min(box[2] - box[0], box[3] - box[1]))
    widths[width] = widths.get(width, 0) + 1
tile = max(widths, key=widths.get) / units
right = max(box[2] for box in boxes) / units
top = max(box[3] for box in boxes) / units
columns = int(right / tile + 0.5)
rows = int(top / tile + 0.5)
print("%d guides, tiles of %.2f um, %d x %d" % (len(boxes), tile, columns, rows))

# Count usage per tile edge and layer
# As in the router's own model, a guide takes one track on each tile edge that it crosses along its
# layer's direction, and a net counts once on an edge however many of its guides overlap there.
usage = {layer: [[0] * columns for row in range(rows)] for layer in pitches}
taken = set()
for x0, y0, x1, y1, layer, net in boxes:
    first_row, last_row = int(y0 / units / tile + 0.5), int(y1 / units / tile + 0.5)
    first_column, last_column = int(x0 / units / tile + 0.5), int(x1 / units / tile + 0.5)
    if vertical[layer]:
        edges = [(row, column) for row in range(first_row, last_row - 1) for column in range(first_column, last_column)]
    else:
        edges = [(row, column) for row in range(first_row, last_row) for column in range(first_column, last_column - 1)]
    grid = usage[layer]
    for row, column in edges:
        if row < rows and column < columns and (net, layer, row, column) not in taken:
            taken.add((net, layer, row, column))
            grid[row][column] += 1
load = [[0.0] * columns for row in range(rows)]
total_capacity = 0.0
for layer, grid in usage.items():
    capacity = tile / pitches[layer] * (1 - adjustments[layer])
    total_capacity += capacity
    worst = max(max(line) for line in grid) * 100.0 / capacity
    demand = sum(sum(line) for line in grid)
    print("%s: %.1f tracks a tile edge after adjustment, demand %d, busiest edge %.0f%%" % (layer, capacity, demand, worst))
    for row in range(rows):
        for column in range(columns):
            load[row][column] += grid[row][column]
load = [[100.0 * value / total_capacity for value in line] for line in load]
hot = sum(1 for line in load for share in line if share > 80.0)
print("tiles above 80%% of all signal tracks: %d of %d" % (hot, rows * columns))

# Paint the use of all signal layers from blue through yellow to red, and white above 100%
scale = max(1, 1200 // columns)
width, height = columns * scale, rows * scale


def colour(share):
    if share > 100.0:
        return (255, 255, 255)
    level = share / 100.0
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


lines = []
for row in reversed(range(rows)):
    line = b"".join(bytes(colour(load[row][column])) * scale for column in range(columns))
    lines.extend([b"\x00" + line] * scale)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    picture.write(chunk(b"IEND", b""))
print("congestion picture written to " + target)
