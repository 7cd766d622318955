#!/usr/bin/env python3
"""Layout picture: placement density by unit colour, macros and outline, as a PNG.

Usage: layout_picture.py DUMP PICTURE [ROUTER_REPORT]. With the detailed router's violation
report (detailed_route -output_drc), each pixel that holds markers is drawn in red over the
dimmed placement, brighter where it holds more."""
import re
import struct
import sys
import zlib

WIDTH = 900
UNIT_COLOURS = {
    "u_seq": (230, 159, 0),
    "u_pred": (86, 180, 233),
    "u_fwd": (0, 158, 115),
    "u_quant": (240, 228, 66),
    "u_inv": (0, 114, 178),
    "u_cost": (213, 94, 0),
    "u_ahb": (204, 121, 167),
}


def read_dump(path):
    die = None
    macros = []
    cells = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(v) for v in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(v) for v in fields[2:6]])
            else:
                name = fields[1]
                box = [float(v) for v in fields[2:6]]
                cells.append((name, box))
    return die, macros, cells


def unit_of(name):
    for unit in UNIT_COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


def read_markers(path):
    """Centres of the router's violation markers; a report with no marker line is an error."""
    centres = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("bbox ="):
                numbers = re.findall(r"-?[0-9]+(?:\.[0-9]+)?", line)
                a, b, c, d = (float(v) for v in numbers[:4])
                centres.append(((a + c) / 2, (b + d) / 2))
    if not centres:
        raise SystemExit("layout: no violation marker in %s" % path)
    return centres


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    dump, picture = sys.argv[1], sys.argv[2]
    die, macros, cells = read_dump(dump)
    print("layout: %d cells, %d macros" % (len(cells), len(macros)))
    x0, y0, x1, y1 = die
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1

    def to_pixel(x, y):
        """The pixel of a point in um, kept inside the picture"""
        return (min(WIDTH - 1, max(0, int((x - x0) * scale))), min(height - 1, max(0, int((y1 - y) * scale))))

    # accumulate the cell area of each unit per pixel
    area = {}
    for name, (a, b, c, d) in cells:
        px, py = to_pixel((a + c) / 2, (b + d) / 2)
        unit = unit_of(name)
        slot = area.setdefault((px, py), {})
        slot[unit] = slot.get(unit, 0.0) + (c - a) * (d - b)

    # Colour each pixel by the unit of most of its named cells, brighter where denser.
    # Only flops keep their unit's name after flattening, so they carry the colour.
    pixel_area = (1 / scale) ** 2
    pixels = [24] * (WIDTH * height * 3)
    for (px, py), units in area.items():
        named = {unit: value for unit, value in units.items() if unit}
        unit = max(named, key=named.get) if named else None
        density = min(1.0, sum(units.values()) / pixel_area)
        colour = UNIT_COLOURS.get(unit, (160, 160, 160))
        base = (py * WIDTH + px) * 3
        for k in range(3):
            pixels[base + k] = int(24 + (colour[k] - 24) * (0.35 + 0.65 * density))

    # macros in grey with a white frame
    for a, b, c, d in macros:
        left, right = int((a - x0) * scale), min(WIDTH - 1, int((c - x0) * scale))
        top, bottom = int((y1 - d) * scale), min(height - 1, int((y1 - b) * scale))
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                edge = py in (top, bottom) or px in (left, right)
                value = 255 if edge else 110
                base = (py * WIDTH + px) * 3
                pixels[base:base + 3] = [value, value, value]

    # router violations: dim the placement, then red by the count in each pixel
    if len(sys.argv) > 3:
        markers = read_markers(sys.argv[3])
        count = {}
        for x, y in markers:
            pixel = to_pixel(x, y)
            count[pixel] = count.get(pixel, 0) + 1
        pixels = [value // 3 for value in pixels]
        for (px, py), n in count.items():
            base = (py * WIDTH + px) * 3
            level = min(1.0, n / 8.0)
            pixels[base:base + 3] = [int(120 + 135 * level), int(40 * (1 - level)), int(40 * (1 - level))]
        print("layout: %d router violations in %d pixels" % (len(markers), len(count)))

    write_png(picture, WIDTH, height, pixels)
    print("layout: wrote %s, %d x %d pixels" % (picture, WIDTH, height))


if __name__ == "__main__":
    main()
