"""Draws the placed block and its cell density from flow_picture.tcl's listing."""
import struct
import sys
import zlib

WIDTH = 800


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die_w, die_h):
        self.scale = (WIDTH - 20) / die_w
        self.width = WIDTH
        self.height = int(die_h * self.scale) + 20
        self.die_h = die_h
        self.pixels = bytearray([255] * (self.width * self.height * 3))

    def point(self, x, y):
        return 10 + x * self.scale, self.height - 10 - y * self.scale

    def rect(self, box, color, fill=True):
        x0, y0 = self.point(box[0], box[3])
        x1, y1 = self.point(box[2], box[1])
        x0, y0 = max(0, int(x0)), max(0, int(y0))
        x1, y1 = min(self.width - 1, max(x0, int(x1))), min(self.height - 1, max(y0, int(y1)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or y in (y0, y1) or x in (x0, x1):
                    i = (y * self.width + x) * 3
                    self.pixels[i:i + 3] = bytes(color)

    def save(self, path):
        write_png(path, self.pixels, self.width, self.height)


def draw_outline(canvas, die_w, die_h, notch_x, notch_y):
    corners = [(0, 0), (die_w, 0), (die_w, notch_y), (notch_x, notch_y), (notch_x, die_h), (0, die_h), (0, 0)]
    width = 1.0 / canvas.scale
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        canvas.rect((min(x0, x1), min(y0, y1), max(x0, x1) + width, max(y0, y1) + width), (0, 0, 0))


def lane_color(lane, lanes):
    # Alternating hues, so neighbouring bands are told apart.
    shade = (lane * 7) % max(lanes, 1) / max(lanes, 1)
    return (int(40 + 180 * shade), int(200 - 150 * shade), 230 if lane % 2 else 90)


def main():
    listing, folder = sys.argv[1], sys.argv[2]
    items = [line.split() for line in open(listing) if line.strip()]
    outline = [float(v) for v in next(i for i in items if i[0] == "outline")[1:]]
    die_w, die_h, notch_x, notch_y = outline
    bands = [(int(i[1]), [float(v) for v in i[2:6]]) for i in items if i[0] == "band"]
    lanes = len(bands)
    if not bands:
        sys.exit("flow_picture: no lane bands in the listing")

    # LAYOUT
    canvas = Canvas(die_w, die_h)
    canvas.rect((0, 0, die_w, notch_y), (235, 235, 235))
    canvas.rect((0, 0, notch_x, die_h), (235, 235, 235))
    for lane, box in bands:
        canvas.rect(box, tuple(min(255, c + 25) for c in lane_color(lane, lanes)))
    for item in items:
        if item[0] in ("cell", "tap"):
            canvas.rect([float(v) for v in item[2:6]], (120, 120, 120) if item[0] == "cell" else (200, 200, 200))
    for item in items:
        if item[0] == "register":
            lane = int(item[1])
            color = lane_color(lane, lanes) if lane >= 0 else (230, 120, 0)
            canvas.rect([float(v) for v in item[2:6]], tuple(c // 2 for c in color) if lane >= 0 else color)
    for item in items:
        if item[0] == "macro":
            box = [float(v) for v in item[3:7]]
            canvas.rect(box, (70, 90, 140))
            edge = box[0] if item[2] in ("R0", "MX") else box[2] - 1.0
            canvas.rect((edge, box[1], edge + 1.0, box[3]), (250, 210, 60))
    for item in items:
        if item[0] == "pin":
            x0, y0, x1, y1 = [float(v) for v in item[2:6]]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            canvas.rect((cx - 0.8, cy - 0.8, cx + 0.8, cy + 0.8), (200, 0, 0))
    draw_outline(canvas, die_w, die_h, notch_x, notch_y)
    canvas.save(folder + "/layout.png")

    # DENSITY
    # Standard-cell area over each 5 um bin, black at 100%.
    step = 5.0
    nx, ny = int(die_w / step) + 1, int(die_h / step) + 1
    area = [[0.0] * nx for _ in range(ny)]
    for item in items:
        if item[0] in ("cell", "tap", "register"):
            x0, y0, x1, y1 = [float(v) for v in item[2:6]]
            i, j = int((x0 + x1) / 2 / step), int((y0 + y1) / 2 / step)
            area[j][i] += (x1 - x0) * (y1 - y0)
    density = Canvas(die_w, die_h)
    for j in range(ny):
        for i in range(nx):
            share = min(1.0, area[j][i] / (step * step))
            level = int(255 * (1 - share))
            if share > 0:
                density.rect((i * step, j * step, (i + 1) * step, (j + 1) * step), (level, level, 255 if share < 0.7 else level))
    for item in items:
        if item[0] == "macro":
            density.rect([float(v) for v in item[3:7]], (70, 90, 140), fill=False)
    draw_outline(density, die_w, die_h, notch_x, notch_y)
    density.save(folder + "/density.png")


if __name__ == "__main__":
    main()
