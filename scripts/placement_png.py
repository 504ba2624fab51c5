#!/usr/bin/env python3
# Small PNG of a nextpnr placement picture
#
# usage: scripts/placement_png.py PLACED.svg OUT.png [WIDTH]
# Reads the rectangles of nextpnr's --placed-svg and draws them at a reduced
# scale, so no SVG renderer is needed.

import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.%]+)" height="([\d.%]+)" stroke="(#[0-9a-fA-F]{3,6})" fill="([^"]+)"')


def colour(text):
    text = text.lstrip("#")
    if len(text) == 3:
        text = "".join(c * 2 for c in text)
    return tuple(int(text[i:i + 2], 16) for i in (0, 2, 4))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    with open(source) as handle:
        head = handle.read(400)
        view = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', head)
        if not view:
            sys.exit("placement_png: no viewBox in the SVG")
        full_w, full_h = float(view.group(1)), float(view.group(2))
        # bins of BIN x BIN output pixels hold the cell density
        bin_size = 4
        bins_w = width // bin_size
        scale = bins_w / full_w
        bins_h = int(full_h * scale) + 1
        height = bins_h * bin_size
        # placed cells are the filled rectangles; draw their density per pixel
        density = [[0.0] * bins_w for _ in range(bins_h)]
        handle.seek(0)
        count = 0
        for line in handle:
            match = RECT.search(line)
            if not match or "%" in match.group(3) or not match.group(6).startswith("#"):
                continue
            x, y, w, h = (float(match.group(i)) for i in range(1, 5))
            col, row = int((x + w / 2) * scale), int((y + h / 2) * scale)
            if 0 <= row < bins_h and 0 <= col < bins_w:
                density[row][col] += w * h * scale * scale
            count += 1
    if not count:
        sys.exit("placement_png: no placed cells found")
    # scale to the 95th percentile, so the large I/O cells do not wash out the fabric
    values = sorted(v for row in density for v in row if v > 0)
    peak = values[int(0.95 * (len(values) - 1))] if values else 1.0
    pixels = []
    for row in density:
        line_pixels = []
        for value in row:
            level = min(1.0, value / peak) ** 0.5
            line_pixels += [(255, int(255 * (1 - level)), int(255 * (1 - level)))] * bin_size
        pixels += [line_pixels] * bin_size
    width = bins_w * bin_size
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(target, "wb") as handle:
        handle.write(png)
    print(f"placement_png: {count} rectangles drawn into {width}x{height} {target}")


if __name__ == "__main__":
    main()
