#!/usr/bin/env python3
"""Draw a small placement picture, one colour per unit, from a routed nextpnr JSON netlist."""
import re
import struct
import sys
import zlib

SCALE = 6
WIDTH, HEIGHT = 127, 96

# Unit by instance path prefix, first match wins
UNITS = [
    (r"^core\.engine\.xbar|^core\.engine\.clear", (220, 40, 40)),
    (r"^core\.engine\.expander", (240, 150, 30)),
    (r"^core\.", (150, 60, 200)),
    (r"^ports\[\d\]\.receiver", (30, 120, 220)),
    (r"^ports\[\d\]\.transmitter", (30, 180, 90)),
    (r"^ports\[\d\]\.egress", (20, 140, 140)),
    (r"^bridge\.|^supervisor\.|^clocks\.", (120, 120, 120)),
]
OTHER = (190, 190, 190)


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                + chunk(b"IEND", b""))


def region_boxes(path):
    boxes = []
    for line in open(path):
        m = re.match(r"floorplan: (\S+) +x +(\d+)- *(\d+) y +(\d+)- *(\d+) ", line)
        if m:
            boxes.append(tuple(int(v) for v in m.groups()[1:]))
    if not boxes:
        sys.exit(f"placement_png: no region lines in {path}")
    return boxes


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_png.py ROUTED_JSON OUTPUT_PNG [FLOORPLAN_TXT]")
    import json
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"placement_png: {error}")
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    counts = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        colour = next((c for pattern, c in UNITS if re.search(pattern, name)), OTHER)
        key = (int(m.group(1)), int(m.group(2)))
        counts.setdefault(key, {}).setdefault(colour, 0)
        counts[key][colour] += 1
    if not counts:
        sys.exit("placement_png: no placed cells found")

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = bytearray([255]) * (width * height * 3)
    for (x, y), colours in counts.items():
        colour = max(colours, key=colours.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # Region outlines from the floorplan map, in black
    if len(sys.argv) == 4:
        for x0, x1, y0, y1 in region_boxes(sys.argv[3]):
            left, right = x0 * SCALE, (x1 + 1) * SCALE - 1
            top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
            edge = [(px, top) for px in range(left, right + 1)] + [(px, bottom) for px in range(left, right + 1)]
            edge += [(left, py) for py in range(top, bottom + 1)] + [(right, py) for py in range(top, bottom + 1)]
            for px, py in edge:
                if px < width and py < height:
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes((0, 0, 0))
    png(sys.argv[2], pixels, width, height)


if __name__ == "__main__":
    main()
