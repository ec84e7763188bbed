# PNG file of an RGB picture held as rows of bytes, three a pixel

import struct
import zlib


def write_png(path, pixels):
    width = len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(pixels), 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))
