#!/usr/bin/env python3
"""Picture of the static IR drop of one rail, from a voltage file of analyze_power_grid.

Run as: python3 flow/ir_map.py build/flow/reports/ir_VSS.csv ir_VSS.png 0.0
The third argument is the rail's supply voltage. Each pixel is 4 um square and shows the
worst drop of the cell pins in it, on a scale from black (none) through blue, green and
yellow to red at the full scale, which is the specification's 1.6% of 1.2 V unless a
fourth argument gives it in mV. Drops above the full scale are white, and the worst pin
is marked by a white cross. A colour bar stands at the right edge.
"""

import csv
import struct
import sys
import zlib

import numpy

PIXEL_UM = 4.0
ZOOM = 2
BAR_WIDTH = 24
FULL_SCALE_MV = 0.016 * 1.2 * 1000

# Scale stops from no drop to the full scale
STOPS = [(0.0, (40, 40, 90)), (0.25, (30, 90, 230)), (0.5, (40, 200, 90)),
         (0.75, (240, 220, 40)), (1.0, (230, 40, 30))]


def colours(fraction):
    """RGB rows for an array of scale fractions."""
    rgb = numpy.zeros(fraction.shape + (3,), dtype=numpy.uint8)
    positions = [stop for stop, _ in STOPS]
    for channel in range(3):
        values = [colour[channel] for _, colour in STOPS]
        rgb[..., channel] = numpy.interp(numpy.clip(fraction, 0, 1), positions, values)
    rgb[fraction > 1.0] = (255, 255, 255)
    return rgb


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def read_drops(path, supply):
    """Pin positions in um and drops in mV."""
    xs, ys, drops = [], [], []
    with open(path) as source:
        for row in csv.DictReader(source):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - float(row["Voltage"])) * 1000)
    if not drops:
        raise SystemExit(f"{path}: no pin voltages")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: ir_map.py VOLTAGE.csv PICTURE.png SUPPLY_V [FULL_SCALE_MV]")
        return 2
    voltage_file, picture = sys.argv[1:3]
    supply = float(sys.argv[3])
    full_scale = float(sys.argv[4]) if len(sys.argv) == 5 else FULL_SCALE_MV
    xs, ys, drops = read_drops(voltage_file, supply)

    # Worst drop per pixel, north up
    width = int(numpy.ceil(xs.max() / PIXEL_UM)) + 1
    height = int(numpy.ceil(ys.max() / PIXEL_UM)) + 1
    columns = (xs / PIXEL_UM).astype(int)
    rows = height - 1 - (ys / PIXEL_UM).astype(int)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    # Each rail serves two rows, so a pixel between rails takes the worse of its neighbours.
    above = numpy.vstack([worst[1:], numpy.full((1, width), -1.0)])
    below = numpy.vstack([numpy.full((1, width), -1.0), worst[:-1]])
    worst = numpy.where(worst < 0, numpy.maximum(above, below), worst)
    image = colours(worst / full_scale)
    image[worst < 0] = (0, 0, 0)

    # Worst pin
    index = int(drops.argmax())
    for step in range(-4, 5):
        for row, column in ((rows[index] + step, columns[index]), (rows[index], columns[index] + step)):
            if 0 <= row < height and 0 <= column < width:
                image[row, column] = (255, 255, 255)

    # Colour bar, ticks every quarter of the full scale
    bar = colours(numpy.repeat(numpy.linspace(1.0, 0.0, height)[:, None], BAR_WIDTH, axis=1))
    for quarter in range(5):
        bar[min(height - 1, int(quarter * (height - 1) / 4)), :6] = (255, 255, 255)
    gap = numpy.zeros((height, 8, 3), dtype=numpy.uint8)
    whole = numpy.concatenate([image, gap, bar], axis=1)
    write_png(picture, whole.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1))

    print(f"{voltage_file}: {len(drops)} pins, worst drop {drops.max():.2f} mV "
          f"({100 * drops.max() / 1200:.3f}% of 1.2 V) at ({xs[index]:.1f}, {ys[index]:.1f}) um, "
          f"mean {drops.mean():.2f} mV; full scale {full_scale:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
