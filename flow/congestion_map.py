#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib


def read_table(path):
    tiles = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            tiles.append((float(row['x0']), float(row['y0']), float(row['x1']), float(row['y1']),
                          float(row['value (%)'])))
    if not tiles:
        raise SystemExit(f'{path}: no tiles')
    return tiles


def read_blocks(def_path, width, height):
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    blocks = []
    for match in re.finditer(r'-\s+(\S+)\s+mme_bank\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text):
        x = int(match.group(2)) / units
        y = int(match.group(3)) / units
        blocks.append((x, y, x + width, y + height))
    return blocks


def colour(percent):
    # White at 0%, through yellow to red at 100%, dark red above
    if percent >= 100.0:
        return (150, 0, 0)
    share = max(0.0, percent) / 100.0
    return (255, int(255 - 215 * share), int(255 - 255 * min(1.0, 2.0 * share)))


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--block', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--width', type=int, default=640)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    tiles = read_table(args.table)
    die_width = max(tile[2] for tile in tiles)
    die_height = max(tile[3] for tile in tiles)
    scale = args.width / die_width
    height = int(die_height * scale) + 1
    pixels = [(255, 255, 255)] * (args.width * height)

    # TILES
    # The partitions' abstracts block the layers they use, so only the top's own area is drawn
    blocks = read_blocks(args.def_path, *args.block)
    if not blocks:
        raise SystemExit(f'{args.def_path}: no partition placed')
    own = []
    for x0, y0, x1, y1, percent in tiles:
        centre_x = (x0 + x1) / 2.0
        centre_y = (y0 + y1) / 2.0
        if any(left < centre_x < right and bottom < centre_y < top for left, bottom, right, top in blocks):
            continue
        own.append(percent)
        shade = colour(percent)
        if shade == (255, 255, 255):
            continue
        for row in range(int((die_height - y1) * scale), min(height, int((die_height - y0) * scale) + 1)):
            for column in range(int(x0 * scale), min(args.width, int(x1 * scale) + 1)):
                pixels[row * args.width + column] = shade

    # PARTITION OUTLINES
    for x0, y0, x1, y1 in blocks:
        left, right = int(x0 * scale), min(args.width - 1, int(x1 * scale))
        top, bottom = int((die_height - y1) * scale), min(height - 1, int((die_height - y0) * scale))
        for column in range(left, right + 1):
            pixels[top * args.width + column] = (0, 0, 120)
            pixels[bottom * args.width + column] = (0, 0, 120)
        for row in range(top, bottom + 1):
            pixels[row * args.width + left] = (0, 0, 120)
            pixels[row * args.width + right] = (0, 0, 120)

    write_png(args.out, pixels, args.width, height)
    over = sum(1 for percent in own if percent > 100.0)
    print(f'{len(own)} tiles outside the partitions, {over} over 100%, worst {max(own):.0f}%; '
          f'{len(blocks)} partitions drawn')


if __name__ == '__main__':
    main()
