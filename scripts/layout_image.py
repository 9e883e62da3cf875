# ===========================================================================
# layout_image.py : placement picture of a DEF, coloured by unit
# ===========================================================================
# Usage: python3 scripts/layout_image.py [--markers DRC] DEF PNG LEF [LEF ...]
# With --markers, the cells are drawn pale and each marker of a detailed
# router's violation report is drawn on top in magenta.
import re
import struct
import sys
import zlib

UNITS = [
    ("u_ctx_path",    (208, 64, 64)),
    ("u_report_path", (48, 112, 208)),
    ("u_lookup",      (48, 160, 80)),
    ("u_arrival",     (208, 160, 32)),
    ("u_profile",     (160, 80, 192)),
    ("u_tod",         (0, 170, 170)),
    ("",              (150, 150, 150)),
]
MACRO = (30, 30, 30)
MARKER = (220, 0, 160)
WIDTH = 900


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
    return units, die, found


def markers(report):
    found = []
    for line in open(report):
        match = re.search(r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            found.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not found:
        sys.exit(f"{report} holds no marker box")
    return found


def pale(colour):
    return tuple(255 - (255 - value) // 3 for value in colour)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    marker_file = None
    if arguments[:1] == ["--markers"]:
        marker_file, arguments = arguments[1], arguments[2:]
    def_file, png_file, lef_files = arguments[0], arguments[1], arguments[2:]
    sizes = macro_sizes(lef_files)
    units, die, found = components(def_file)
    x0, y0, x1, y1 = die
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    # macros last, so that they stay on top
    ordered = sorted(found, key=lambda item: item[1].startswith("fakeregfile"))
    for name, cell, x, y, orient in ordered:
        if cell.startswith("TAPCELL") or cell not in sizes:
            continue
        width, tall = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        colour = MACRO if cell.startswith("fakeregfile") else next(c for p, c in UNITS if name.startswith(p))
        if marker_file:
            colour = pale(colour)
        left = int((int(x) - x0) * scale)
        right = max(left + 1, int((int(x) + width * units - x0) * scale))
        top = int((y1 - int(y) - tall * units) * scale)
        bottom = max(top + 1, int((y1 - int(y)) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, WIDTH)):
                at = (row * WIDTH + column) * 3
                pixels[at:at + 3] = bytes(colour)

    if marker_file:
        for x, y in markers(marker_file):
            column = int((x * units - x0) * scale)
            row = int((y1 - y * units) * scale)
            for at_row in range(max(row - 1, 0), min(row + 2, height)):
                for at_column in range(max(column - 1, 0), min(column + 2, WIDTH)):
                    at = (at_row * WIDTH + at_column) * 3
                    pixels[at:at + 3] = bytes(MARKER)

    # die outline
    for column in range(WIDTH):
        for row in (0, height - 1):
            pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = b"\x00\x00\x00"
    for row in range(height):
        for column in (0, WIDTH - 1):
            pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = b"\x00\x00\x00"
    write_png(png_file, pixels, WIDTH, height)


if __name__ == "__main__":
    main()
