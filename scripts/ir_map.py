#!/usr/bin/env python3
"""Static IR drop map from the node voltages of a sign-off IR run, as a PNG.

Each pixel holds the worst drop of the nodes in its bin, from white (no drop) through yellow and red
to black (the scale's top). The scale's top is given, so that maps of two modes compare.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_nodes(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drops.append(supply - voltage if not ground else voltage)
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
    if not drops:
        sys.exit(f"{path}: no nodes")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(fraction):
    """white -> yellow -> red -> black"""
    f = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.where(f < 0.66, 1.0, 1.0 - (f - 0.66) / 0.34)
    green = numpy.where(f < 0.33, 1.0, numpy.where(f < 0.66, 1.0 - (f - 0.33) / 0.33, 0.0))
    blue = numpy.where(f < 0.33, 1.0 - f / 0.33, 0.0)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR run")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: the drop is the voltage")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale, mV")
    parser.add_argument("--bin-um", type=float, default=2.0)
    args = parser.parse_args()

    xs, ys, drops = read_nodes(args.voltages, args.supply, args.ground)
    width = int(numpy.ceil(xs.max() / args.bin_um)) + 1
    height = int(numpy.ceil(ys.max() / args.bin_um)) + 1
    grid = numpy.zeros((height, width))
    columns = (xs / args.bin_um).astype(int)
    rows = height - 1 - (ys / args.bin_um).astype(int)
    numpy.maximum.at(grid, (rows, columns), drops)
    write_png(args.png, colour(grid * 1000.0 / args.scale_mv))
    worst = numpy.argmax(drops)
    print(f"{args.png}: {len(drops)} nodes, worst drop {drops[worst] * 1000:.3f} mV at "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}), {width} x {height} pixels of {args.bin_um} um")


if __name__ == "__main__":
    main()
