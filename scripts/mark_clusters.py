#!/usr/bin/env python3
"""Mark the spare-cell clusters and the copies' placement regions of a DEF on a picture of its whole die."""

import argparse
import re
import struct
import sys
import zlib

import numpy

SPARE = re.compile(r"^spare_c(\d+)_")
MARK_UM = 40.0
COLOUR = (255, 255, 0, 255)
REGION_COLOUR = (0, 255, 255, 255)
COPY_REGION = re.compile(r"^\w+_copy\d_region$")


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"FAIL  {path} is not a PNG")
    position = 8
    chunks = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            chunks += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"FAIL  {path}: only 8-bit RGB or RGBA pictures are read")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(chunks)
    stride = width * channels
    picture = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + predictor) & 255
        picture[row] = current
        previous = current
    return picture.reshape(height, width, channels).astype(numpy.uint8)


def write_png(path, picture):
    height, width, channels = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def cluster_centres(path):
    dbu = None
    die = None
    places = {}
    section = None
    place = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[0] == "-":
            found = SPARE.match(words[1])
            located = place.search(line)
            if found and located:
                places.setdefault(int(found.group(1)), []).append((int(located.group(1)), int(located.group(2))))
    if dbu is None or die is None or not places:
        sys.exit(f"FAIL  {path}: no units, die area or spare cells")
    centres = {cluster: (sum(x for x, _ in points) / len(points) / dbu, sum(y for _, y in points) / len(points) / dbu)
               for cluster, points in places.items()}
    return centres, [value / dbu for value in die]


def copy_regions(path):
    """Boxes of the triplicated copies' placement regions, in um."""
    dbu = None
    boxes = []
    section = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "REGIONS":
            section = True
        elif words[:2] == ["END", "REGIONS"]:
            break
        elif section:
            statement.extend(words)
            if statement[-1] == ";":
                if len(statement) > 1 and COPY_REGION.match(statement[1]):
                    values = [float(value) / dbu for value in re.findall(r"-?\d+", " ".join(statement[2:]))]
                    boxes.append(values[:4])
                statement = []
    return boxes


def draw_box(picture, colour, left, top, right, bottom):
    height, width = picture.shape[:2]
    top, bottom = max(0, top), min(height - 1, bottom)
    left, right = max(0, left), min(width - 1, right)
    for thickness in range(2):
        picture[max(0, top + thickness), left:right + 1] = colour
        picture[min(height - 1, bottom - thickness), left:right + 1] = colour
        picture[top:bottom + 1, max(0, left + thickness)] = colour
        picture[top:bottom + 1, min(width - 1, right - thickness)] = colour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="picture of the whole die, as flow/picture.tcl saves it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    picture = read_png(arguments.picture)
    centres, die = cluster_centres(arguments.def_path)
    height, width, channels = picture.shape
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    half = max(2, int(round(MARK_UM * scale_x / 2)))
    colour = numpy.array(COLOUR[:channels], dtype=numpy.uint8)
    for x, y in centres.values():
        column = int(round((x - die[0]) * scale_x))
        row = int(round((die[3] - y) * scale_y))
        draw_box(picture, colour, column - half, row - half, column + half, row + half)
    regions = copy_regions(arguments.def_path)
    region_colour = numpy.array(REGION_COLOUR[:channels], dtype=numpy.uint8)
    for x1, y1, x2, y2 in regions:
        draw_box(picture, region_colour, int(round((x1 - die[0]) * scale_x)), int(round((die[3] - y2) * scale_y)),
                 int(round((x2 - die[0]) * scale_x)), int(round((die[3] - y1) * scale_y)))
    write_png(arguments.output, picture)
    print(f"marked {len(centres)} clusters and {len(regions)} copy regions on {arguments.output}")


if __name__ == "__main__":
    main()
