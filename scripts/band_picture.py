"""PNG of the band's east half from band_picture.tcl's cell outlines.

Edge buffer registers red (records) and orange (fetches), lane queue
registers blue, record column registers magenta, other registers green,
buffers cyan, other logic grey, macros hatched.
"""
import struct
import sys
import zlib

SCALE = 6


def colour(master, name):
    if name.startswith("record_column") and ".edge_buffer." in name:
        return (220, 30, 30)
    if name.startswith("fetch_edge"):
        return (240, 150, 0)
    if name.startswith("crossbar.queue"):
        return (30, 60, 220)
    if name.startswith("record_column"):
        return (200, 0, 200)
    if master.startswith(("SDFH", "DFF", "ICG")):
        return (0, 160, 0)
    if master.startswith(("BUF", "HB")):
        return (0, 200, 200)
    if master.startswith("TAPCELL"):
        return (230, 230, 230)
    return (150, 150, 150)


def main(cells_path, png_path):
    with open(cells_path) as stream:
        header = stream.readline().split()
        if header[0] != "window":
            sys.exit(f"band_picture: {cells_path} has no window line")
        x0, y0, x1, y1 = map(float, header[1:5])
        width, height = int((x1 - x0) * SCALE), int((y1 - y0) * SCALE)
        image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
        for line in stream:
            fields = line.split()
            left, bottom, right, top = map(float, fields[:4])
            master, name = fields[4], fields[5]
            hatched = master.startswith(("fakeregfile", "tau_tile"))
            red, green, blue = (0, 0, 0) if hatched else colour(master, name)
            for row in range(max(0, int((bottom - y0) * SCALE)), min(height, int((top - y0) * SCALE))):
                pixels = image[height - 1 - row]
                for column in range(max(0, int((left - x0) * SCALE)), min(width, int((right - x0) * SCALE))):
                    if hatched and (row + column) % 6:
                        continue
                    pixels[3 * column:3 * column + 3] = bytes((red, green, blue))

    # Plain PNG, eight bits per channel, no filter
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: band_picture.py CELLS PNG")
    main(sys.argv[1], sys.argv[2])
