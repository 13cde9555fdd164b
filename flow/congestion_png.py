import struct
import sys
import zlib

# Demand over capacity per global-route cell, from the route guides: each
# net's guide on a layer takes one track in every cell it covers. Capacity is
# the cell's tracks on Metal2 to Metal5 after the global-route adjustments.
# Black is empty, green half full, red full or over.
DBU = 1000
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    guides, picture = sys.argv[1], sys.argv[2]
    boxes = []
    with open(guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in PITCH:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    cell = min(box[2] - box[0] for box in boxes)
    width = max(box[2] for box in boxes) // cell + 1
    height = max(box[3] for box in boxes) // cell + 1
    demand = [[0.0] * width for _ in range(height)]
    for x0, y0, x1, y1, layer in boxes:
        for row in range(y0 // cell, (y1 - 1) // cell + 1):
            for column in range(x0 // cell, (x1 - 1) // cell + 1):
                demand[row][column] += 1.0
    capacity = sum(cell / DBU / PITCH[layer] * (1.0 - ADJUSTMENT[layer]) for layer in PITCH)
    over = 0
    image = []
    for row in reversed(range(height)):
        line = bytearray()
        for column in range(width):
            ratio = demand[row][column] / capacity
            over += ratio > 1.0
            level = min(ratio, 1.0)
            red = int(255 * max(0.0, 2 * level - 1)) if level > 0.5 else 0
            green = int(255 * (2 * level if level <= 0.5 else 2 - 2 * level))
            line += bytes((red, green, 0))
        image.append(line)
    raw = b"".join(b"\x00" + bytes(line) for line in image)
    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"{width} x {height} cells of {cell / DBU} um, {over} over capacity by the guides")


if __name__ == "__main__":
    main()
