#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

NM = 1000
SITE = 54
ROW = 270
STEP = 2 * ROW
M4_PITCH = 48
# slice x on both the site grid and the M5 pitch, so that the slices' north-edge pins fall on the top's M5 tracks
SLICE_X_GRID = 432

CHANNEL = 11880
CHANNEL_MAX = 12000
# north and south strips, sized at their busiest section (specification, Floorplan)
STRIP = 25920
MARGIN = 2 * ROW

# power mesh and bumps
M7_PITCH = 10800
M7_WIDTH = 544
MESH_PITCH = 5400
MESH_WIDTH = 1600
MESH_OFFSET = 2000
BUMP_PITCH = 50000
BUMP_PAD = 16000


def floor_to(value, grid):
    return value // grid * grid


def ceil_to(value, grid):
    return -(-value // grid) * grid


def slice_outline(args_slice=None):
    """Width and height of remora_slice in nm, and where they came from."""
    if args_slice:
        return round(args_slice[0] * NM), round(args_slice[1] * NM), "command line"
    here = os.path.dirname(os.path.abspath(__file__))
    config = os.path.join(here, "..", "remora_slice", "config.mk")
    if os.path.exists(config):
        text = open(config).read()
        match = re.search(r"^\s*export\s+DIE_AREA\s*[:?]?=\s*([-\d.\s]+)$", text, re.M)
        if match:
            x0, y0, x1, y1 = (float(v) for v in match.group(1).split()[:4])
            return round((x1 - x0) * NM), round((y1 - y0) * NM), "flow/remora_slice/config.mk"
    width, height = (float(v) for v in os.environ.get("SLICE_OUTLINE", "150 125").split())
    return round(width * NM), round(height * NM), "SLICE_OUTLINE"


def plan(width, height, strip=STRIP):
    half = CHANNEL // 2
    size_h = ceil_to(2 * height + CHANNEL + 2 * strip, STEP)
    size_w = 2 * size_h
    column = size_h * 6 // 10
    arm = size_h * 12 // 10
    middle = size_h // 2
    west_x = floor_to(column - half - width, SLICE_X_GRID)
    east_x = floor_to(west_x + width + CHANNEL_MAX, SLICE_X_GRID)
    north_y = ceil_to(middle + half, M4_PITCH)
    south_y = floor_to(middle - half - height, M4_PITCH)
    if east_x + width > arm:
        raise SystemExit(f"outline: 1.2H = {arm / NM:.3f} um does not hold two slices and the vertical channel")
    slices = {
        "u_slice0": (west_x, north_y, "R0"),
        "u_slice1": (east_x, north_y, "R0"),
        "u_slice2": (west_x, south_y, "MX"),
        "u_slice3": (east_x, south_y, "MX"),
    }
    return {
        "slice_width": width,
        "slice_height": height,
        "margin": MARGIN,
        "height": size_h,
        "width": size_w,
        "arm": arm,
        "middle": middle,
        "column": column,
        "slices": slices,
        "channel_x": (west_x + width, east_x),
        "channel_y": (south_y + height, north_y),
        "fence_x": ceil_to(east_x + width + MARGIN, SITE),
        "fence_y": (ceil_to(south_y, ROW), floor_to(middle - half, ROW)),
        "strip_west": west_x,
        "strip_arm": arm - east_x - width,
        "strip_south": south_y,
        "strip_north": size_h - north_y - height,
    }


def bumps(outline):
    """Bump centres, VDD and VSS in alternate columns, each rail's bumps BUMP_PITCH apart."""
    found = {"VDD": [], "VSS": []}
    x = BUMP_PITCH // 4
    column = 0
    while x < outline["width"]:
        y = BUMP_PITCH // 4 if column % 2 == 0 else 3 * BUMP_PITCH // 4
        while y < outline["height"]:
            in_notch = x > outline["arm"] - BUMP_PAD // 2 and y > outline["middle"] - BUMP_PAD // 2
            if not in_notch:
                found["VDD" if column % 2 == 0 else "VSS"].append((x, y))
            y += BUMP_PITCH
        x += BUMP_PITCH // 2
        column += 1
    return found


def um(value):
    return f"{value / NM:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("form", choices=["die", "core", "tcl"])
    parser.add_argument("--slice", nargs=2, type=float, metavar=("W", "H"))
    args = parser.parse_args()
    width, height, origin = slice_outline(args.slice)
    outline = plan(width, height)

    if args.form in ("die", "core"):
        inset = MARGIN if args.form == "core" else 0
        print(f"{um(inset)} {um(inset)} {um(outline['width'] - inset)} {um(outline['height'] - inset)}")
    elif args.form == "tcl":
        print(f"set outline(source) {{{origin}}}")
        for key in ("slice_width", "slice_height", "height", "width", "arm", "middle", "column", "margin",
                    "fence_x", "strip_west", "strip_arm", "strip_south", "strip_north"):
            print(f"set outline({key}) {um(outline[key])}")
        for key in ("channel_x", "channel_y", "fence_y"):
            print(f"set outline({key}) {{{um(outline[key][0])} {um(outline[key][1])}}}")
        for name, (x, y, orient) in outline["slices"].items():
            print(f"set outline({name}) {{{um(x)} {um(y)}}}")
            print(f"set outline({name},orient) {orient}")
        for key, value in (("m7_pitch", M7_PITCH), ("m7_width", M7_WIDTH), ("mesh_pitch", MESH_PITCH),
                           ("mesh_width", MESH_WIDTH), ("mesh_offset", MESH_OFFSET)):
            print(f"set outline({key}) {um(value)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
