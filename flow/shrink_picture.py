#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy


# The layout viewer leaves out cells under about a pixel, so the picture is
# drawn large and shrunk here by averaging, then stored with a small palette.
def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or color not in (2, 6):
        raise SystemExit("%s: only 8-bit RGB or RGBA pictures are read" % path)
    channels = 4 if color == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(compressed), numpy.uint8).reshape(height, 1 + width * channels)
    pixels = numpy.zeros((height, width * channels), numpy.int32)
    above = numpy.zeros(width * channels, numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + above) & 255
        else:
            current = line.copy()
            for index in range(width * channels):
                left = current[index - channels] if index >= channels else 0
                corner = above[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) >> 1
                else:
                    guess = left + above[index] - corner
                    predictor = min((abs(guess - left), 0, left), (abs(guess - above[index]), 1, above[index]),
                                    (abs(guess - corner), 2, corner))[2]
                current[index] = (current[index] + predictor) & 255
        pixels[row] = current
        above = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def write_png(path, pixels, levels):
    quantized = numpy.rint(pixels / 255.0 * (levels - 1)).astype(numpy.int32)
    codes = (quantized[:, :, 0] * levels + quantized[:, :, 1]) * levels + quantized[:, :, 2]
    used, indexed = numpy.unique(codes, return_inverse=True)
    indexed = indexed.reshape(codes.shape).astype(numpy.uint8)
    palette = b""
    for code in used:
        red, green, blue = code // (levels * levels), (code // levels) % levels, code % levels
        palette += bytes(int(round(value * 255.0 / (levels - 1))) for value in (red, green, blue))
    height, width = indexed.shape
    rows = b"".join(b"\x00" + indexed[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Shrinks a layout picture.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    parser.add_argument("--levels", type=int, default=6, help="levels for each color channel, at most 6")
    args = parser.parse_args()
    pixels = read_png(args.source).astype(numpy.float64)
    factor = args.factor
    height, width = pixels.shape[0] // factor * factor, pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(args.target, blocks.mean(axis=(1, 3)), min(args.levels, 6))


if __name__ == "__main__":
    main()
