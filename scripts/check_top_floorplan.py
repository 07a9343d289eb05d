import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "remora_acc"))
import outline  # noqa: E402

NM = outline.NM
FENCE_BAND = (48.0, 56.0)
CHANNEL_MAX = 12.0
STRIP_BAND = (22.0, 26.5)
SIDE_STRIP_MIN = 20.0
BOX_MAX = 220000.0
POSITION_TOLERANCE = 0.1
QUEUE_ORIENTATIONS = {"R0", "MY"}
KEEP_OUT = 2.0
TOP_LAYER = "M7"
GATE_REACH = 40.0
DESCRIPTOR_BAND = 2.0 + 0.24 * 2 * 130 + 4.0
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW"}

results = []


def check(name, passed, detail=""):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def is_logic(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getType() in PHYSICAL:
        return False
    return not master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def check_plan(plan):
    """The planned outline alone, as CI reads it without a placed top."""
    height, width = plan["height"] / NM, plan["width"] / NM
    check("plan W = 2H", plan["width"] == 2 * plan["height"], f"{width:.3f} x {height:.3f} um")
    check("plan bounding box", width * height <= BOX_MAX, f"{width * height:,.0f} um2 (at most {BOX_MAX:,.0f})")
    low, high = STRIP_BAND
    for name in ("strip_north", "strip_south"):
        value = plan[name] / NM
        check(f"plan {name.replace('_', ' ')}", low <= value <= high, f"{value:.3f} um (band {low} to {high})")
    for name in ("strip_west", "strip_arm"):
        value = plan[name] / NM
        check(f"plan {name.replace('_', ' ')}", value >= SIDE_STRIP_MIN, f"{value:.3f} um (at least {SIDE_STRIP_MIN})")
    for name in ("channel_x", "channel_y"):
        lower, upper = plan[name]
        gap = (upper - lower) / NM
        check(f"plan {name.replace('_', ' ')}", 0 < gap <= CHANNEL_MAX, f"{gap:.3f} um (at most {CHANNEL_MAX:.0f})")
    orients = {name: value[2] for name, value in plan["slices"].items()}
    expected = {"u_slice0": "R0", "u_slice1": "R0", "u_slice2": "MX", "u_slice3": "MX"}
    check("plan orientations, upper row R0 and lower row MX", orients == expected,
          " ".join(f"{name} {orient}" for name, orient in sorted(orients.items())))


def check_outline(block, plan, um):
    die = box(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check("bounding box W = 2H", abs(width - 2 * height) <= 1,
          f"{width / um:.3f} x {height / um:.3f} um, planned {plan['width'] / NM:.3f} x {plan['height'] / NM:.3f}")
    notch = (plan["arm"] * um // NM, plan["middle"] * um // NM, die[2], die[3])
    rows = [row.getName() for row in block.getRows() if overlap(box(row.getBBox()), notch)]
    check("no rows in the notch", not rows, " ".join(rows[:3]))
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if overlap(box(obstruction.getBBox()), notch) == overlap(notch, notch)}
    missing = sorted({f"M{level}" for level in range(1, 10)} - layers)
    check("notch obstructed on M1 to M9", not missing, "missing " + " ".join(missing) if missing else "")


def check_slices(block, plan, um):
    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "remora_slice"}
    check("four slices", sorted(slices) == sorted(plan["slices"]), " ".join(sorted(slices)))
    for name, (x, y, orient) in plan["slices"].items():
        inst = slices.get(name)
        if inst is None:
            continue
        master = inst.getMaster()
        size_ok = (abs(master.getWidth() * NM / um - plan["slice_width"]) <= 1
                   and abs(master.getHeight() * NM / um - plan["slice_height"]) <= 1)
        check(f"{name} view matches the slice outline", size_ok,
              f"{master.getWidth() / um:.3f} x {master.getHeight() / um:.3f} um")
        check(f"{name} orientation", inst.getOrient() == orient, f"{inst.getOrient()}, planned {orient}")
        placed_x, placed_y = inst.getLocation()
        off = max(abs(placed_x / um - x / NM), abs(placed_y / um - y / NM))
        check(f"{name} at its planned position", inst.isPlaced() and off <= POSITION_TOLERANCE,
              f"({placed_x / um:.3f} {placed_y / um:.3f}), planned ({x / NM:.3f} {y / NM:.3f})")
    return slices


def check_channels(block, slices, um):
    if len(slices) != 4:
        check("channels", False, "needs all four slices")
        return
    edge = {name: box(inst.getBBox()) for name, inst in slices.items()}
    for label, (lower, upper), axis in (("vertical channel, north", ("u_slice0", "u_slice1"), 0),
                                        ("vertical channel, south", ("u_slice2", "u_slice3"), 0),
                                        ("horizontal channel, west", ("u_slice2", "u_slice0"), 1),
                                        ("horizontal channel, east", ("u_slice3", "u_slice1"), 1)):
        gap = (edge[upper][axis] - edge[lower][axis + 2]) / um
        check(label, 0 < gap <= CHANNEL_MAX, f"{gap:.3f} um (at most {CHANNEL_MAX:.0f})")

    vertical = (edge["u_slice2"][2], edge["u_slice2"][1], edge["u_slice3"][0], edge["u_slice1"][3])
    horizontal = (edge["u_slice2"][0], edge["u_slice2"][3], edge["u_slice3"][2], edge["u_slice1"][1])
    rows = [row.getName() for row in block.getRows()
            if overlap(box(row.getBBox()), vertical) or overlap(box(row.getBBox()), horizontal)]
    cells = [inst.getName() for inst in block.getInsts()
             if overlap(box(inst.getBBox()), vertical) or overlap(box(inst.getBBox()), horizontal)]
    check("channels plain", not rows and not cells, f"{len(rows)} rows, {len(cells)} cells " +
          " ".join((rows + cells)[:3]) if rows or cells else "no rows, no cells")


def check_region(block, plan, slices, um):
    region = block.findRegion("top_region")
    if region is None or len(region.getBoundaries()) != 1:
        check("top region", False, "no fenced region top_region with one box")
        return None
    fence = box(region.getBoundaries()[0])
    check("top region is a fence", region.getRegionType() == "EXCLUSIVE", region.getRegionType())
    beside = abs(fence[0] - plan["fence_x"] * um // NM) <= 1 and fence[3] <= plan["middle"] * um // NM
    check("top region against the arm strip's column, below y = 0.5H", beside,
          f"({fence[0] / um:.3f} {fence[1] / um:.3f}) to ({fence[2] / um:.3f} {fence[3] / um:.3f})")
    if "u_slice3" in slices:
        check("top region against u_slice3", fence[0] >= slices["u_slice3"].getBBox().xMax())

    area = (fence[2] - fence[0]) * (fence[3] - fence[1])
    used = sum(overlap(box(inst.getBBox()), fence) for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    percent = 100.0 * used / area
    low, high = FENCE_BAND
    check("top region utilization", low <= percent <= high,
          f"{percent:.1f}% of {area / um / um:.0f} um2 (band {low:.0f} to {high:.0f}%)")

    group = block.findGroup("top_region")
    members = set(inst.getName() for inst in group.getInsts()) if group else set()
    outside = []
    for name in members:
        cell = box(block.findInst(name).getBBox())
        if overlap(cell, fence) < overlap(cell, cell):
            outside.append(name)
    check("top region cells inside the fence", members and not outside,
          f"{len(outside)} of {len(members)} outside" if outside else f"{len(members)} cells")
    strangers = [inst.getName() for inst in block.getInsts()
                 if is_logic(inst) and inst.getName() not in members and overlap(box(inst.getBBox()), fence)]
    check("no other logic in the fence", not strangers, " ".join(strangers[:3]))

    band = max(plan["arm"] * um // NM, fence[2]) + int(DESCRIPTOR_BAND * um)
    quadrant = (band, fence[1], block.getDieArea().xMax(), fence[3])
    stray = [inst.getName() for inst in block.getInsts() if is_logic(inst) and overlap(box(inst.getBBox()), quadrant)]
    check("no logic in the quadrant past the descriptor band", not stray, f"{len(stray)} cells, " +
          " ".join(stray[:3]) if stray else "")
    return fence


def check_queue(block, fence, um):
    queue = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check("two punt queue macros", len(queue) == 2, f"{len(queue)}")
    for inst in queue:
        name = inst.getName()
        outline_box = box(inst.getBBox())
        inside = fence is not None and overlap(outline_box, fence) == overlap(outline_box, outline_box)
        check(f"{name} inside the top region", inside)
        check(f"{name} orientation", inst.getOrient() in QUEUE_ORIENTATIONS, inst.getOrient())
        if inst.getHalo() is None:
            check(f"{name} keep-out", False, "no halo set")
            continue
        margin = inst.getTransformedHalo()
        widths = [margin.xMin(), margin.yMin(), margin.xMax(), margin.yMax()]
        keep_out = (outline_box[0] - widths[0], outline_box[1] - widths[1],
                    outline_box[2] + widths[2], outline_box[3] + widths[3])
        intruders = [other.getName() for other in block.getInsts()
                     if is_logic(other) and overlap(box(other.getBBox()), keep_out)]
        check(f"{name} keep-out", min(widths) >= KEEP_OUT * um and not intruders,
              f"{min(widths) / um:.1f} um" + (", holds " + " ".join(intruders[:3]) if intruders else ""))


def check_port_gates(block, plan, fence, um):
    gates = {inst.getName().split("/")[0]: inst for inst in block.getInsts()
             if inst.getName().startswith("u_gate_") and inst.getMaster().getName().startswith(("SDF", "DFF"))}
    names = [f"u_gate_{side}{index}" for side in ("desc", "res") for index in range(4)] + ["u_gate_punt"]
    check("nine port gate flip-flops", sorted(gates) == sorted(names), " ".join(sorted(gates)))
    for name in names:
        inst = gates.get(name)
        if inst is None:
            continue
        prefix = "punt_" if name == "u_gate_punt" else name[len("u_gate_"):-1] + name[-1] + "_"
        pins = []
        for bterm in block.getBTerms():
            if bterm.getName().startswith(prefix):
                found, x, y = bterm.getFirstPinLocation()
                if found:
                    pins.append((x, y))
        cell = box(inst.getBBox())
        outside = fence is None or overlap(cell, fence) == 0
        distance = min((abs(cell[0] - x) + abs(cell[1] - y) for x, y in pins), default=None)
        check(f"{name} outside the top region, by its ports", outside and distance is not None
              and distance <= GATE_REACH * um, f"({cell[0] / um:.1f} {cell[1] / um:.1f}), " +
              (f"{distance / um:.1f} um from the nearest {prefix}* port" if distance is not None else "no ports"))


def check_supply_over_slices(block, slices):
    outlines = [box(inst.getBBox()) for inst in slices.values()]
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or not any(overlap(box(shape), outline_box) for outline_box in outlines):
                    continue
                layers.add(shape.getTechLayer().getName())
    low = sorted(layers - {"M7", "M8", "M9"})
    check("supply over the slices on M7 to M9 only", layers and not low,
          "also " + " ".join(low) if low else " ".join(sorted(layers)))


def interface_edge(name):
    if name.startswith(("desc0_", "desc1_")):
        return "notch west face"
    if name.startswith(("desc2_", "desc3_")):
        return "notch south face"
    if name.startswith("res"):
        return "west edge"
    return "south edge"


def check_pins(block, plan, um):
    die = box(block.getDieArea())
    arm = plan["arm"] * um // NM
    middle = plan["middle"] * um // NM
    limit = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    counts = {}
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = interface_edge(name)
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} has no pin")
            continue
        x0, y0, x1, y1 = box(shapes[0])
        on_edge = {
            "notch west face": x1 == arm and y0 >= middle,
            "notch south face": y1 == middle and x0 >= arm,
            "west edge": x0 == die[0],
            "south edge": y0 == die[1],
        }[edge]
        if not on_edge:
            wrong.append(f"{name} not on the {edge}")
        if any(shape.getTechLayer().getRoutingLevel() > limit for shape in shapes):
            wrong.append(f"{name} above {TOP_LAYER}")
        counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{count} on the {edge}" for edge, count in sorted(counts.items()))
    check("pin edges", not wrong and counts, "; ".join(wrong[:5]) if wrong else summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--plan-only", action="store_true", help="check the planned outline alone")
    parser.add_argument("--strip", type=float, help="north and south strip width in um, for a trial plan")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    width, height, origin = outline.slice_outline()
    strip = round(args.strip * NM) if args.strip else outline.STRIP
    plan = outline.plan(width, height, strip)
    print(f"slice outline {width / NM:.3f} x {height / NM:.3f} um from {origin}")
    check_plan(plan)
    if args.plan_only:
        failed = results.count(False)
        print(f"top plan: {results.count(True)} passed, {failed} failed")
        sys.exit(1 if failed else 0)
    if not args.odb:
        print("FAIL no --odb given")
        sys.exit(1)

    db = odb.dbDatabase.create()
    if not os.path.exists(args.odb) or odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"FAIL read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    check_outline(block, plan, um)
    slices = check_slices(block, plan, um)
    check_channels(block, slices, um)
    fence = check_region(block, plan, slices, um)
    check_queue(block, fence, um)
    check_port_gates(block, plan, fence, um)
    check_supply_over_slices(block, slices)
    check_pins(block, plan, um)

    failed = results.count(False)
    print(f"top floorplan: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
