#!/usr/bin/env python3
"""Outlines sets of instances, such as the spare-cell clusters, on a layout picture."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef, rotate_size  # noqa: E402

PNG_SIGNATURE = b'\x89PNG\r\n\x1a\n'
CHANNELS = {2: 3, 6: 4}

# Instances without a LEF size are drawn as a box of this size from their origin.
DEFAULT_CELL = (1.0, 0.27)

LINE_COLOUR = (255, 255, 255, 255)
EDGE_COLOUR = (0, 0, 0, 255)


class PictureError(Exception):
    pass


def paeth(left, up, up_left):
    estimate = left + up - up_left
    to_left = abs(estimate - left)
    to_up = abs(estimate - up)
    to_up_left = abs(estimate - up_left)
    if to_left <= to_up and to_left <= to_up_left:
        return left
    if to_up <= to_up_left:
        return up
    return up_left


def unfilter_row(kind, row, previous, step):
    if kind == 0:
        return row
    if kind == 2:
        return (row + previous).astype(numpy.uint8)
    if kind == 1:
        pixels = row.reshape(-1, step)
        return numpy.cumsum(pixels, axis=0, dtype=numpy.uint8).reshape(-1)

    # Average and Paeth depend on the byte decoded just before, so they run byte by byte.
    data = bytearray(row.tobytes())
    above = previous.tobytes()
    if kind == 3:
        for index in range(len(data)):
            left = data[index - step] if index >= step else 0
            data[index] = (data[index] + ((left + above[index]) >> 1)) & 0xFF
    elif kind == 4:
        for index in range(len(data)):
            if index >= step:
                left = data[index - step]
                up_left = above[index - step]
            else:
                left = up_left = 0
            data[index] = (data[index] + paeth(left, above[index], up_left)) & 0xFF
    else:
        raise PictureError('unknown scanline filter type %d' % kind)
    return numpy.frombuffer(bytes(data), dtype=numpy.uint8)


def read_png(path):
    try:
        with open(path, 'rb') as source:
            data = source.read()
    except OSError as error:
        raise PictureError('cannot read %s: %s' % (path, error.strerror))
    if not data.startswith(PNG_SIGNATURE):
        raise PictureError('%s is not a PNG file' % path)

    # chunks
    header = None
    compressed = bytearray()
    position = len(PNG_SIGNATURE)
    while position + 8 <= len(data):
        length, kind = struct.unpack('>I4s', data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if len(body) != length:
            raise PictureError('%s is cut short in its %s chunk' % (path, kind.decode('latin-1')))
        if kind == b'IHDR':
            header = struct.unpack('>IIBBBBB', body)
        elif kind == b'IDAT':
            compressed += body
        elif kind == b'IEND':
            break
        position += 12 + length
    if header is None:
        raise PictureError('%s has no IHDR chunk' % path)

    width, height, depth, colour, compression, filtering, interlace = header
    if depth != 8 or colour not in CHANNELS:
        raise PictureError('%s has bit depth %d and colour type %d, but only 8-bit RGB (2) and RGBA (6) '
                           'pictures can be read' % (path, depth, colour))
    if interlace != 0:
        raise PictureError('%s is interlaced, which cannot be read' % path)
    if compression != 0 or filtering != 0:
        raise PictureError('%s uses an unknown compression or filter method' % path)

    # scanlines
    step = CHANNELS[colour]
    stride = width * step
    try:
        raw = zlib.decompress(bytes(compressed))
    except zlib.error as error:
        raise PictureError('%s has a damaged image stream: %s' % (path, error))
    if len(raw) != height * (stride + 1):
        raise PictureError('%s holds %d bytes of image data, %d expected'
                           % (path, len(raw), height * (stride + 1)))
    lines = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.uint8)
    for number in range(height):
        previous = unfilter_row(int(lines[number, 0]), lines[number, 1:], previous, step)
        pixels[number] = previous
    return pixels.reshape(height, width, step), colour


def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body))


def write_png(path, pixels, colour):
    height, width, _ = pixels.shape
    lines = numpy.zeros((height, width * pixels.shape[2] + 1), dtype=numpy.uint8)
    lines[:, 1:] = pixels.reshape(height, -1)
    header = struct.pack('>IIBBBBB', width, height, 8, colour, 0, 0, 0)
    with open(path, 'wb') as target:
        target.write(PNG_SIGNATURE)
        target.write(chunk(b'IHDR', header))
        target.write(chunk(b'IDAT', zlib.compress(lines.tobytes(), 6)))
        target.write(chunk(b'IEND', b''))


def cell_box(component, lef):
    macro = lef.macros.get(component['master']) if lef else None
    size = rotate_size(macro['size'], component['orient']) if macro else DEFAULT_CELL
    return component['x'], component['y'], component['x'] + size[0], component['y'] + size[1]


def find_sets(design, pattern, lef):
    boxes = {}
    for name, component in design.components.items():
        found = pattern.search(name)
        if not found or component['status'] == 'UNPLACED':
            continue
        x0, y0, x1, y1 = cell_box(component, lef)
        key = found.group(1)
        if key in boxes:
            old = boxes[key]
            boxes[key] = [min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1), old[4] + 1]
        else:
            boxes[key] = [x0, y0, x1, y1, 1]
    return boxes


def to_pixels(box, die, resolution, margin):
    # Pixel (0, 0) is the die's top left corner and rows run down the die.
    left = math.floor((box[0] - margin - die[0]) / resolution)
    right = math.ceil((box[2] + margin - die[0]) / resolution)
    top = math.floor((die[3] - box[3] - margin) / resolution)
    bottom = math.ceil((die[3] - box[1] + margin) / resolution)
    return left, top, right, bottom


def outline(pixels, corners, line, edge):
    height, width, channels = pixels.shape
    thickness = line + 2 * edge
    half = line // 2 + edge

    # The frame is centred on the corners. It is pulled inside the picture, so
    # a set at the die's edge keeps all four sides.
    left = min(max(corners[0] - half, 0), width - 2 * thickness)
    top = min(max(corners[1] - half, 0), height - 2 * thickness)
    right = min(max(corners[2] + half, left + 2 * thickness - 1), width - 1)
    bottom = min(max(corners[3] + half, top + 2 * thickness - 1), height - 1)

    def frame(inset, colour):
        x0, y0, x1, y1 = left + inset, top + inset, right - inset, bottom - inset
        depth = thickness - 2 * inset
        value = colour[:channels]
        pixels[y0:y0 + depth, x0:x1 + 1] = value
        pixels[y1 - depth + 1:y1 + 1, x0:x1 + 1] = value
        pixels[y0:y1 + 1, x0:x0 + depth] = value
        pixels[y0:y1 + 1, x1 - depth + 1:x1 + 1] = value

    frame(0, EDGE_COLOUR)
    frame(edge, LINE_COLOUR)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('picture', help='PNG saved by save_image with -area set to the die box')
    parser.add_argument('output', help='PNG to write, may be the same file')
    parser.add_argument('--def', dest='def_file', required=True, help='the DEF that was drawn')
    parser.add_argument('--resolution', type=float, required=True, help='um a pixel, as given to save_image')
    parser.add_argument('--groups', default=r'^(spare_c[0-9]+)_',
                        help='regular expression on instance names, whose first group names the set')
    parser.add_argument('--lef', action='append', default=[], help='LEF with the cell sizes, may be repeated')
    parser.add_argument('--margin', type=float, default=1.5, help='um between a set and its frame')
    parser.add_argument('--line', type=int, default=3, help='pixels of bright line')
    parser.add_argument('--edge', type=int, default=1, help='pixels of dark edge on either side')
    args = parser.parse_args()

    # arguments
    if args.resolution <= 0:
        sys.exit('mark_picture: --resolution must be above zero')
    try:
        pattern = re.compile(args.groups)
    except re.error as error:
        sys.exit('mark_picture: --groups %s is not a regular expression: %s' % (args.groups, error))
    if pattern.groups < 1:
        sys.exit('mark_picture: --groups %s needs a group in parentheses to name the sets' % args.groups)

    # picture and layout
    try:
        pixels, colour = read_png(args.picture)
    except PictureError as error:
        sys.exit('mark_picture: %s' % error)

    try:
        design = Def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit('mark_picture: cannot read the DEF %s: %s' % (args.def_file, error))
    lef = None
    if args.lef:
        lef = Lef()
        for path in args.lef:
            try:
                lef.read(path)
            except OSError as error:
                sys.exit('mark_picture: cannot read the LEF %s: %s' % (path, error.strerror))

    # The picture must cover exactly the die, or the frames land in the wrong place.
    height, width = pixels.shape[:2]
    die = design.die
    expect_width = (die[2] - die[0]) / args.resolution
    expect_height = (die[3] - die[1]) / args.resolution
    if abs(width - expect_width) > 1 or abs(height - expect_height) > 1:
        sys.exit('mark_picture: %s is %d x %d pixels, but the die of %s at %g um a pixel is %.1f x %.1f. '
                 'Save the picture with -area set to the die box (PICTURE_GROUPS in flow/lib/picture.tcl).'
                 % (args.picture, width, height, args.def_file, args.resolution, expect_width, expect_height))

    # frames
    sets = find_sets(design, pattern, lef)
    if not sets:
        sys.exit('mark_picture: no placed instance of %s matches %s' % (args.def_file, args.groups))

    for name in sorted(sets):
        corners = to_pixels(sets[name], die, args.resolution, args.margin)
        outline(pixels, corners, args.line, args.edge)
        x0, y0, x1, y1, count = sets[name]
        print('%-12s %3d cells  %8.3f %8.3f %8.3f %8.3f um  pixels %d %d %d %d'
              % (name, count, x0, y0, x1, y1, *corners))

    write_png(args.output, pixels, colour)
    print('mark_picture: %d sets marked in %s' % (len(sets), args.output))


if __name__ == '__main__':
    main()
