#!/usr/bin/env python3
"""Finishes the abstract LEF that write_abstract_lef gives for the hand-off."""
import argparse
import re
import sys
from pathlib import Path

ROUTING = [f"M{index}" for index in range(1, 10)]
SUPPLIES = ["VDD", "VSS"]
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:g}"


def layer_rects(text):
    """{layer: [(x0, y0, x1, y1)]} of a PIN or OBS body, in nm."""
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            match = RECT.match(line)
            if not match or layer is None:
                raise ValueError(f"unparsed LEF line: {line.strip()}")
            found.setdefault(layer, []).append(tuple(nm(value) for value in match.groups()))
    return found


def subtract(outline, holes):
    """The outline less disjoint holes, as rectangles: vertical slabs, merged where they match."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1, *[x for hole in holes for x in (hole[0], hole[2])]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        spans, bottom = [], y0
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="write_abstract_lef output")
    parser.add_argument("out")
    args = parser.parse_args()
    text = Path(args.raw).read_text()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"handoff_lef: no SIZE or OBS in {args.raw}")
    outline = (0, 0, nm(size.group(1)), nm(size.group(2)))
    layers = layer_rects(obstruction.group(1))
    missing = [layer for layer in ROUTING if layer not in layers]
    if missing:
        sys.exit(f"handoff_lef: no obstruction on {' '.join(missing)} in {args.raw}")

    # Supply pins on the bump pads
    pads = []
    for name in SUPPLIES:
        pin = re.search(rf"^  PIN {name}\n(.*?)^  END {name}\n", text, re.M | re.S)
        if not pin or not re.search(r"USE (POWER|GROUND)", pin.group(1)):
            sys.exit(f"handoff_lef: no supply pin {name} in {args.raw}")
        shapes = layer_rects(pin.group(1))
        if set(shapes) != {"M9"}:
            sys.exit(f"handoff_lef: {name} has shapes on {' '.join(sorted(shapes))}, expected M9 alone")
        pads += shapes["M9"]

    # write_abstract_lef ends the obstructions at the last shape, which can
    # leave the top a routing channel inside the outline. Every routing layer
    # is closed up to the outline, and M9, which the top must leave to the
    # bumps, is open only over the supply pins so that no obstruction covers
    # a pad.
    body = []
    for layer, rects in layers.items():
        if layer in ROUTING:
            rects = subtract(outline, pads) if layer == "M9" else [outline]
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(um(value) for value in rect)} ;" for rect in rects]
    finished = text[:obstruction.start(1)] + "\n".join(body) + "\n" + text[obstruction.end(1):]
    Path(args.out).write_text(finished)
    print(f"handoff_lef: {args.out}, {len(pads)} supply pads on M9, obstructions over "
          f"{um(outline[2])} x {um(outline[3])} um on M1 to M9")


if __name__ == "__main__":
    main()
