import struct
import sys
import zlib

boxes_file, picture_file = sys.argv[1], sys.argv[2]
width = 1000

colors = {
    "u_sample_in": (230, 80, 60),
    "u_window": (240, 150, 40),
    "gen_lane[0]": (210, 190, 40),
    "u_peak": (120, 190, 60),
    "u_doppler": (40, 160, 110),
    "u_burst_buffer": (40, 170, 200),
    "u_mixer": (60, 110, 220),
    "u_timing_loop": (130, 80, 210),
    "u_output": (200, 70, 180),
    "u_regs": (150, 150, 150),
    "u_sequencer": (110, 110, 110),
    "u_clock_mux": (0, 0, 0),
}
other = (190, 190, 190)

rows = [line.split() for line in open(boxes_file)]
x0, y0, x1, y1 = map(int, rows[0][1:5])
scale = width / (x1 - x0)
height = int((y1 - y0) * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def paint(box, color, frame=False):
    left = int((box[0] - x0) * scale)
    right = max(left + 1, int((box[2] - x0) * scale))
    top = height - int((box[3] - y0) * scale)
    bottom = max(top + 1, height - int((box[1] - y0) * scale))
    for y in range(max(top, 0), min(bottom, height)):
        row = pixels[y]
        for x in range(max(left, 0), min(right, width)):
            if not frame or y in (top, bottom - 1) or x in (left, right - 1):
                row[x] = color


# macros, then cells by unit
for kind, name, *box in rows[1:]:
    if kind == "macro":
        paint(list(map(int, box)), (70, 70, 70))
for kind, name, *box in rows[1:]:
    if kind == "cell":
        unit = name.split(".")[0] if "." in name else ""
        paint(list(map(int, box)), colors.get(unit, other))
paint([x0, y0, x1, y1], (0, 0, 0), frame=True)

raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
