#!/usr/bin/env python3
"""Clock wire by layer in a routed DEF."""

import argparse
import collections
import re
import statistics
import sys

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPERRULE\s+\S+\s+)?(?:STYLE\s+\d+\s+)?"
    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
    r"(?:\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\))?"
)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_clock_nets(path, prefix):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    scale = float(units.group(1))

    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if not name.startswith(prefix):
            continue
        lengths = collections.Counter()
        for match in SEGMENT.finditer(entry):
            layer, x1, y1, x2, y2 = match.groups()
            if x2 is None:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
        nets[name] = lengths
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="*", help="clock nets to list by layer")
    parser.add_argument("--prefix", default="clknet_")
    args = parser.parse_args()

    nets = read_clock_nets(args.def_file, args.prefix)
    if not nets:
        fail(f"no net named {args.prefix}* in {args.def_file}")
    totals = sorted(sum(lengths.values()) for lengths in nets.values())
    print(f"clock nets: {len(nets)}, median {statistics.median(totals):.1f} um, "
          f"90th percentile {totals[int(0.9 * (len(totals) - 1))]:.1f} um")

    # Share of each layer over every clock net
    layers = collections.Counter()
    for lengths in nets.values():
        layers.update(lengths)
    total = sum(layers.values())
    print("clock wire by layer: " + " ".join(f"{layer} {100 * layers[layer] / total:.0f}%" for layer in sorted(layers)))

    # Named nets
    missing = 0
    for name in args.nets:
        lengths = nets.get(name)
        if lengths is None:
            print(f"FAIL: net {name} is not in {args.def_file}")
            missing += 1
            continue
        length = sum(lengths.values())
        low = lengths["M2"] + lengths["M3"]
        print(f"clock_net_wire {name} {length:.1f} um, M2 and M3 {100 * low / length:.0f}%: "
              + " ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths)))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
