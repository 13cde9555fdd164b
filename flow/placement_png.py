import struct
import sys
import zlib

# 3 um a pixel: 820 x 547 for the 2,460 x 1,640 um die.
UM_PER_PIXEL = 3.0
PALETTE = [
    ("background", (0, 0, 0)),
    ("core", (40, 40, 40)),
    ("blockage", (70, 30, 30)),
    ("macro", (150, 150, 150)),
    ("top", (255, 255, 255)),
    ("u_capture", (255, 80, 80)),
    ("u_sequence", (255, 160, 0)),
    ("u_accumulator", (230, 230, 0)),
    ("u_correlator", (60, 200, 60)),
    ("u_deconvolver", (60, 140, 255)),
    ("u_report", (200, 90, 255)),
    ("u_regs", (255, 110, 200)),
    ("u_mem", (0, 220, 220)),
    ("u_clocks", (255, 255, 255)),
    ("u_resets", (255, 255, 255)),
]
INDEX = {name: number for number, (name, _) in enumerate(PALETTE)}


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    dump, picture = sys.argv[1], sys.argv[2]
    with open(dump) as handle:
        records = [line.split() for line in handle if line.strip()]
    die_width, die_height = (float(value) for value in records[0][1:3])
    width = int(die_width / UM_PER_PIXEL)
    height = int(die_height / UM_PER_PIXEL)
    image = [bytearray(width) for _ in range(height)]

    def paint(box, colour):
        x0, y0, x1, y1 = (float(value) / UM_PER_PIXEL for value in box)
        for row in range(max(0, int(y0)), min(height, max(int(y0) + 1, int(y1)))):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0)), min(width, max(int(x0) + 1, int(x1)))):
                line[column] = colour

    for record in records[1:]:
        if record[0] == "core":
            paint(record[1:5], INDEX["core"])
    for record in records[1:]:
        if record[0] == "blockage":
            paint(record[1:5], INDEX["blockage"])
    for record in records[1:]:
        if record[0] == "macro":
            paint(record[2:6], INDEX["macro"])
        elif record[0] == "cell":
            paint(record[2:6], INDEX.get(record[1], INDEX["top"]))

    raw = b"".join(b"\x00" + bytes(line) for line in image)
    palette = b"".join(bytes(colour) for _, colour in PALETTE)
    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
