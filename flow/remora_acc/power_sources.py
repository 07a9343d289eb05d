import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import outline  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

db = odb.dbDatabase.create()
if not os.path.exists(args.odb) or odb.read_db(db, args.odb) is None:
    sys.exit(f"cannot read {args.odb}")
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron() / outline.NM
plan = outline.plan(*outline.slice_outline()[:2])

# feed points: each rail's M9 straps under its bumps' pads, every FEED_STEP along the stretch of strap that the pad
# covers, since a bump feeds the straps over the whole of its pad. One point a strap at the bump's centre gave the
# slices up to 1.2 times the drop in a static analysis of acc_19's grid.
FEED_STEP = 4000
for net, centres in outline.bumps(plan).items():
    straps = []
    for swire in block.findNet(net).getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                straps.append(shape)
    points = []
    half = outline.BUMP_PAD // 2
    for x, y in centres:
        for strap in straps:
            centre = (strap.xMin() + strap.xMax()) / 2 / scale
            if abs(centre - x) > half:
                continue
            for offset in range(-half + FEED_STEP // 2, half, FEED_STEP):
                if strap.yMin() <= (y + offset) * scale <= strap.yMax():
                    points.append((centre, y + offset))
    if not points:
        sys.exit(f"no M9 strap of {net} lies under a bump")
    rows = ", ".join(f'["M9", {x / outline.NM:.3f}, {y / outline.NM:.3f}]' for x, y in sorted(points))
    print(f"sources.{net} = [{rows}]")
