"""Layout picture from three renderings of the routed layout"""

import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"picture: {path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or color not in (2, 6) or interlace:
                sys.exit(f"picture: {path} is not an 8-bit RGB or RGBA PNG without interlace")
            channels = 3 if color == 2 else 4
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 255
        elif kind == 2:
            line = bytearray((a + b) & 255 for a, b in zip(line, previous))
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + ((left + previous[i]) >> 1)) & 255
        elif kind == 4:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                up = previous[i]
                corner = previous[i - channels] if i >= channels else 0
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                if distances[0] <= distances[1] and distances[0] <= distances[2]:
                    predictor = left
                elif distances[1] <= distances[2]:
                    predictor = up
                else:
                    predictor = corner
                line[i] = (line[i] + predictor) & 255
        elif kind != 0:
            sys.exit(f"picture: {path} has an unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    color = 2 if channels == 3 else 6
    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    floor_path, cells_path, grid_path, out_path = sys.argv[1:5]
    grid_weight = float(sys.argv[5])
    width, height, channels, floor = read_png(floor_path)
    cells = read_png(cells_path)
    grid = read_png(grid_path)
    for other in (cells, grid):
        if other[:3] != (width, height, channels):
            sys.exit("picture: the renderings differ in size")

    # Show the cell density where the floorplan is empty, and mix the supply grid in
    picture = []
    for floor_row, cells_row, grid_row in zip(floor, cells[3], grid[3]):
        row = bytearray(floor_row)
        for x in range(0, len(row), channels):
            if max(floor_row[x:x + 3]) < 20:
                row[x:x + 3] = cells_row[x:x + 3]
            for k in range(x, x + 3):
                if grid_row[k] != floor_row[k]:
                    row[k] = round(row[k] + grid_weight * (grid_row[k] - row[k]))
        picture.append(row)
    write_png(out_path, width, height, channels, picture)
    print(f"picture: wrote {out_path}, {width} x {height}")


main()
