#!/usr/bin/env python3
"""Rewrite the supply pins of a LEF abstract as abutting segments.

OpenROAD's static IR analysis loads a macro at the centre of each of its supply pin shapes. The slice's abstract
gives each M6 supply strap as one rectangle across the whole slice, so a top that reads it draws each slice's
74 mW from the nodes on one column through the slice's middle, where in the layout the slice's own grid spreads it
over the whole slice. Cut into segments no longer than --length, the same metal is loaded along its length. The
geometry is unchanged: the segments abut and cover exactly the rectangle that they replace.

    segment_supply_pins.py --length 10.8 IN.lef OUT.lef
"""
import argparse
import math
import re
import sys

NM = 1000
RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def segments(x0, y0, x1, y1, length):
    """Abutting pieces of a rectangle in nm, cut across its longer side."""
    horizontal = x1 - x0 >= y1 - y0
    start, end = (x0, x1) if horizontal else (y0, y1)
    count = max(1, math.ceil((end - start) / length))
    cuts = [start + (end - start) * index // count for index in range(count)] + [end]
    for low, high in zip(cuts, cuts[1:]):
        yield (low, y0, high, y1) if horizontal else (x0, low, x1, high)


def rewrite(lines, length, nets):
    out = []
    pin = None
    use = None
    cut = 0
    pins_seen = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin, use = words[1], None
        elif words[:1] == ["USE"] and pin is not None:
            use = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        match = RECT.match(line)
        if match and pin is not None and (pin in nets or use in ("POWER", "GROUND")):
            pins_seen.add(pin)
            indent = match.group(1)
            x0, y0, x1, y1 = (round(float(value) * NM) for value in match.groups()[1:])
            pieces = list(segments(x0, y0, x1, y1, length))
            cut += len(pieces) - 1
            for a, b, c, d in pieces:
                out.append(f"{indent}RECT {a / NM:.3f} {b / NM:.3f} {c / NM:.3f} {d / NM:.3f} ;\n")
            continue
        out.append(line)
    return out, pins_seen, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--length", type=float, required=True, help="longest segment, um")
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"], help="pins to cut besides those of USE POWER "
                        "or GROUND")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()
    if args.length <= 0:
        sys.exit("segment_supply_pins: --length must be positive")
    with open(args.lef_in) as handle:
        lines = handle.readlines()
    out, pins_seen, cut = rewrite(lines, round(args.length * NM), set(args.nets))
    if not pins_seen:
        sys.exit(f"segment_supply_pins: no supply pin with a RECT in {args.lef_in}")
    with open(args.lef_out, "w") as handle:
        handle.writelines(out)
    print(f"segment_supply_pins: {', '.join(sorted(pins_seen))} cut into {cut} more segments of at most "
          f"{args.length} um in {args.lef_out}")


if __name__ == "__main__":
    main()
