#!/usr/bin/env python3

import struct
import sys
import zlib

SCALE = 8  # pixels per um

# Module colours; the flops of a module are drawn darker
COLOURS = {
    "g_queue[0].u_queue": (230, 90, 80),
    "g_queue[1].u_queue": (240, 170, 60),
    "g_queue[2].u_queue": (120, 190, 80),
    "g_queue[3].u_queue": (70, 170, 200),
    "u_pipeline": (150, 100, 210),
    "u_response": (220, 110, 190),
    "u_arbiter": (40, 40, 40),
    "port_buffer": (120, 120, 120),
    "clock_gate": (255, 0, 0),
    "tap": (215, 215, 215),
    "top": (180, 160, 120),
}
MACRO = (90, 110, 140)
PIN = {"M3": (0, 0, 0), "M5": (200, 0, 0)}


def png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# The dump is written by dump_layout in flow/lib/reports.tcl
def main(dump, path):
    items = [line.split() for line in open(dump) if line.strip()]
    x0, y0, x1, y1 = next([float(value) for value in item[1:5]] for item in items if item[0] == "die")
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour, outline=False):
        left, bottom, right, top = (float(value) for value in box)
        a = max(0, int((left - x0) * SCALE))
        b = min(width - 1, int((right - x0) * SCALE))
        c = max(0, int((y1 - top) * SCALE))
        d = min(height - 1, int((y1 - bottom) * SCALE))
        for row in range(c, d + 1):
            for column in range(a, b + 1):
                if outline and c < row < d and a < column < b:
                    continue
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    for item in items:
        if item[0] == "macro":
            fill(item[3:7], MACRO)
    for item in items:
        if item[0] == "cell":
            group = item[1].replace("\\", "")
            flop = group.endswith(".flop")
            colour = COLOURS.get(group.removesuffix(".flop"), COLOURS["top"])
            if flop:
                colour = tuple(value * 3 // 5 for value in colour)
            fill(item[2:6], colour)
    for item in items:
        if item[0] == "pin":
            left, bottom, right, top = (float(value) for value in item[2:6])
            fill((left - 0.05, bottom - 0.6, right + 0.05, top), PIN.get(item[1], (0, 0, 0)))
        elif item[0] == "macro":
            fill(item[3:7], (0, 0, 0), outline=True)
    png(path, width, height, pixels)


if __name__ == "__main__":
    main(*sys.argv[1:3])
