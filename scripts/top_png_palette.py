#!/usr/bin/env python3
"""Re-encode an RGBA picture from the layout viewer as an 8-bit palette PNG."""
import argparse
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    pos, idat, header = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * channels
    rows, previous, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[pos], bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                pick = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + pick) & 255
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    width, height, channels, rows = read_png(args.source)
    counts = {}
    for row in rows:
        for x in range(width):
            pixel = tuple(row[x * channels:x * channels + 3])
            counts[pixel] = counts.get(pixel, 0) + 1

    # the 256 commonest colours, and each other colour to the nearest of them
    chosen = sorted(counts, key=counts.get, reverse=True)[:256]
    index = {pixel: number for number, pixel in enumerate(chosen)}
    for pixel in counts:
        if pixel not in index:
            index[pixel] = min(range(len(chosen)),
                               key=lambda number: sum((a - b) ** 2 for a, b in zip(pixel, chosen[number])))
    lines = []
    for row in rows:
        lines.append(bytes([0]) + bytes(index[tuple(row[x * channels:x * channels + 3])] for x in range(width)))
    palette = {pixel: number for number, pixel in enumerate(chosen)}
    colours = b"".join(bytes(pixel) for pixel in sorted(palette, key=palette.get))
    with open(args.target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", colours))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"{args.target}: {width} x {height}, {len(palette)} colours")


if __name__ == "__main__":
    main()
