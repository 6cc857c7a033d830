import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    pos, chunks = 8, []
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        chunks.append((kind, data[pos + 8:pos + 8 + length]))
        pos += 12 + length
    width, height, depth, colour = struct.unpack(">IIBB", dict(chunks)[b"IHDR"][:10])
    channels = {2: 3, 6: 4}[colour]
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=row * (stride + 1) + 1).astype(np.int32)
        out = np.zeros(stride, dtype=np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            for i in range(stride):
                left = out[i - channels] if i >= channels else 0
                up = previous[i]
                corner = previous[i - channels] if i >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    value = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                out[i] = (line[i] + value) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]

def write_palette_png(path, image, levels=4):
    step = 256 // levels
    q = (image // step).astype(np.int32)
    codes = q[:, :, 0] * levels * levels + q[:, :, 1] * levels + q[:, :, 2]
    used, index = np.unique(codes, return_inverse=True)
    palette = bytes(int(v) for code in used for v in ((code // (levels * levels)) * step + step // 2, (code // levels % levels) * step + step // 2, (code % levels) * step + step // 2))
    height, width = codes.shape
    rows = b"".join(b"\0" + index.reshape(height, width)[row].astype(np.uint8).tobytes() for row in range(height))
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                  + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    write_palette_png(sys.argv[2], read_png(sys.argv[1]))
