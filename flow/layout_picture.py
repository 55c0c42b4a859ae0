"""Draws the placed instances of flow/layout_boxes.tcl into a PNG, coloured by unit."""
import struct
import sys
import zlib

COLOURS = {
    "macro": (120, 20, 30), "entropy": (40, 110, 200), "transform": (240, 150, 30), "reconstruction": (50, 160, 80),
    "reorder": (150, 80, 180), "stream": (0, 170, 170), "table": (200, 60, 120), "registers": (130, 130, 40),
    "other": (150, 150, 150),
}
WIDTH = 1000


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    lines = [line.split() for line in open(boxes_path)]
    x0, y0, x1, y1 = map(float, lines[0][1:])
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))
    # Macros last, so that they stay visible over the halo rows
    order = sorted(lines[1:], key=lambda fields: fields[0] == "macro")
    for unit, *corners in order:
        bx0, by0, bx1, by1 = map(float, corners)
        colour = COLOURS[unit]
        left, right = int((bx0 - x0) * scale), max(int((bx0 - x0) * scale) + 1, int((bx1 - x0) * scale))
        top, bottom = int((y1 - by1) * scale), max(int((y1 - by1) * scale) + 1, int((y1 - by0) * scale))
        for y in range(max(top, 0), min(bottom, height)):
            start = (y * WIDTH + max(left, 0)) * 3
            stop = (y * WIDTH + min(right, WIDTH)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)
    write_png(png_path, WIDTH, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
