#!/usr/bin/env python3
"""Open the obstructions of an abstract LEF around its signal pins.

write_abstract_lef -bloat_occupied_layers covers each occupied layer with one rectangle, the pins
included, so a router that reaches a pin must overlap the obstruction. Each signal pin gets a window
in the obstruction of its own layer, the pin grown by the layer's side spacing across its width and by
its end-to-end spacing along its length. Within that window the routed partition has no metal of
another net, since it is clean at those spacings.
"""

import argparse
import re
import sys


def parse_margins(items):
    margins = {}
    for item in items:
        layer, side, end = item.split(":")
        margins[layer] = (float(side), float(end))
    return margins


def pin_shapes(text):
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = pin.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                shapes.append((pin.group(1), layer, tuple(float(v) for v in found.groups())))
    return shapes


def subtract(box, holes):
    """Rectangles covering box less the holes, in vertical slabs merged where equal."""
    x0, y0, x1, y1 = box
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1} | {h[0] for h in holes} | {h[2] for h in holes})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        cuts = sorted((h[1], h[3]) for h in holes if h[0] < middle < h[2])
        spans = []
        bottom = y0
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        if slabs and slabs[-1][2] == spans and abs(slabs[-1][1] - left) < 1e-9:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--margin", action="append", required=True,
                        help="LAYER:SIDE:END spacing in um, once for each pin layer")
    args = parser.parse_args()
    margins = parse_margins(args.margin)

    with open(args.lef) as stream:
        text = stream.read()
    shapes = pin_shapes(text)
    if not shapes:
        sys.exit(f"{args.lef}: no signal pins found")

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{args.lef}: no OBS section")
    layers = re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]+\n)+)", obs.group(1))
    windows = 0
    lines = []
    for layer, rects in layers:
        boxes = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)]
        pins = [rect for _, pin_layer, rect in shapes if pin_layer == layer]
        if pins and layer not in margins:
            sys.exit(f"{args.lef}: signal pins on {layer}, and no margin given for it")
        if pins and len(boxes) != 1:
            sys.exit(f"{args.lef}: {layer} obstruction is {len(boxes)} rectangles, expected the one of a bloated abstract")
        lines.append(f"    LAYER {layer} ;\n")
        if not pins:
            lines.extend(f"     RECT  {b[0]:g} {b[1]:g} {b[2]:g} {b[3]:g} ;\n" for b in boxes)
            continue
        side, end = margins[layer]
        holes = []
        for x0, y0, x1, y1 in pins:
            if x1 - x0 <= y1 - y0:
                holes.append((x0 - side, y0 - end, x1 + side, y1 + end))
            else:
                holes.append((x0 - end, y0 - side, x1 + end, y1 + side))
        pieces = subtract(boxes[0], holes)
        windows += len(pins)
        lines.extend(f"     RECT  {p[0]:.4f} {p[1]:.4f} {p[2]:.4f} {p[3]:.4f} ;\n" for p in pieces)
    if not windows:
        sys.exit(f"{args.lef}: no signal pin lies on an obstructed layer")

    text = text[:obs.start(1)] + "".join(lines) + text[obs.end(1):]
    with open(args.lef, "w") as stream:
        stream.write(text)
    print(f"{args.lef}: {windows} pin windows cut in the obstructions")


if __name__ == "__main__":
    main()
