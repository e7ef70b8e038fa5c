#!/usr/bin/env python3
"""Rewrite a true-colour PNG with a fixed 216-colour palette, so that a layout picture stays small."""

import argparse
import struct
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path} is not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA is read")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = zlib.decompress(compressed)
    image = bytearray(height * stride)
    previous = bytearray(stride)

    # UNFILTER
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = raw[start + 1:start + 1 + stride]
        current = bytearray(stride)
        for i in range(stride):
            left = current[i - channels] if i >= channels else 0
            up = previous[i]
            if kind == 0:
                value = line[i]
            elif kind == 1:
                value = line[i] + left
            elif kind == 2:
                value = line[i] + up
            elif kind == 3:
                value = line[i] + (left + up) // 2
            else:
                corner = previous[i - channels] if i >= channels else 0
                guess = left + up - corner
                far_left, far_up, far_corner = abs(guess - left), abs(guess - up), abs(guess - corner)
                if far_left <= far_up and far_left <= far_corner:
                    value = line[i] + left
                elif far_up <= far_corner:
                    value = line[i] + up
                else:
                    value = line[i] + corner
            current[i] = value & 255
        image[row * stride:(row + 1) * stride] = current
        previous = current
    return np.frombuffer(bytes(image), dtype=np.uint8).reshape(height, width, channels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, rgb, comment):
    levels = np.round(rgb[..., :3].astype(np.float64) / 51.0).astype(np.uint8)
    index = (levels[..., 0] * 36 + levels[..., 1] * 6 + levels[..., 2]).astype(np.uint8)
    palette = bytes(51 * value for red in range(6) for green in range(6) for blue in range(6)
                    for value in (red, green, blue))
    height, width = index.shape
    scanlines = b"".join(b"\x00" + index[row].tobytes() for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        out.write(chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--comment", default="")
    args = parser.parse_args()
    write_palette_png(args.target, read_png(args.source), args.comment)


if __name__ == "__main__":
    main()
