"""Run inside OpenROAD: openroad -exit -python scripts/check_floorplan.py -- --odb DB --config CONFIG"""

import argparse
import re
import sys

import odb

UTILIZATION_BAND = (48.0, 56.0)
MACRO_ORIENTATIONS = {"R0", "MY"}
TOP_LAYER = "M6"
PIN_LAYERS = {"M3", "M5"}
CHAINS = 8
CHAIN_SPREAD = 4

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def config_value(path, name):
    value = None
    with open(path) as config:
        for line in config:
            match = re.match(rf"\s*(?:override\s+)?(?:export\s+)?{name}\s*[:?]?=\s*(\S*)", line)
            if match:
                value = match.group(1)
    return value


def check_utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_BAND
    check("utilization", low <= percent <= high, f"{percent:.1f}% of the core (band {low:.0f} to {high:.0f}%)")


def check_macros(block):
    core = box(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macros present", len(macros) > 0, f"{len(macros)} macros")
    for inst in macros:
        name = inst.getName()
        outline = box(inst.getBBox())
        orient = inst.getOrient()
        check(f"macro {name} orientation", orient in MACRO_ORIENTATIONS, orient)
        inside = core[0] <= outline[0] and core[1] <= outline[1] and outline[2] <= core[2] and outline[3] <= core[3]
        check(f"macro {name} inside core", inside)
        if inst.getHalo() is None:
            check(f"macro {name} keep-out", False, "no halo set")
            continue
        margin = inst.getTransformedHalo()
        keep_out = (outline[0] - margin.xMin(), outline[1] - margin.yMin(),
                    outline[2] + margin.xMax(), outline[3] + margin.yMax())
        hit = [other.getName() for other in macros
               if other is not inst and overlaps(keep_out, box(other.getBBox()))]
        check(f"macro {name} keep-out", not hit, "overlaps " + " ".join(hit) if hit else
              f"{microns(block, margin.xMin()):.1f} um")


PIN_GROUPS = ("results", "control", "side", "descriptors")


def pin_group(name):
    if name.startswith("res_"):
        return "results"
    if name.startswith("desc_"):
        return "descriptors"
    if name.startswith(("punt_", "tbl_", "rbk_")):
        return "side"
    return "control"


def check_pins(block):
    die = box(block.getDieArea())
    wrong = []
    spans = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box(shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = boxes[0]
        layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        if y1 != die[3]:
            wrong.append(f"{name} not on the north edge")
        if not layers <= PIN_LAYERS:
            wrong.append(f"{name} on {' '.join(sorted(layers))}")
        group = pin_group(name)
        low, high = spans.get(group, (x0, x1))
        spans[group] = (min(low, x0), max(high, x1))
    check("pins on the north edge", spans and not wrong, "; ".join(wrong[:5]) if wrong else
          f"{sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ('POWER', 'GROUND'))} pins")

    # groups west to east, none overlapping the next
    order = [group for group in PIN_GROUPS if group in spans]
    ordered = order == list(PIN_GROUPS) and all(spans[a][1] < spans[b][0] for a, b in zip(order, order[1:]))
    check("pin groups west to east: " + ", ".join(PIN_GROUPS), ordered,
          ", ".join(f"{group} {microns(block, spans[group][0]):.1f}-{microns(block, spans[group][1]):.1f}"
                    for group in order))


def check_layers(block, config):
    top = config_value(config, "MAX_ROUTING_LAYER")
    check("MAX_ROUTING_LAYER", top == TOP_LAYER, f"{top} in {config}")
    tech = block.getTech()
    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > limit:
                    high.add(f"{bterm.getName()} on {layer.getName()}")
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer()
                if layer.getRoutingLevel() > limit:
                    high.add(f"{net.getName()} on {layer.getName()}")
    check(f"nothing above {TOP_LAYER}", not high, " ".join(sorted(high)[:5]))
    check(f"supply pins on {TOP_LAYER}", supply_layers == {TOP_LAYER}, " ".join(sorted(supply_layers)) or "none")


def reach(net, seen_nets=None):
    """SI pins and ports that a net drives, through buffers."""
    seen_nets = seen_nets if seen_nets is not None else set()
    if net is None or net.getName() in seen_nets:
        return [], []
    seen_nets.add(net.getName())
    stages = []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            stages.append(inst)
        elif re.match(r"(BUF|HB)", master):
            more_stages, more_ports = reach(inst.getFirstOutput().getNet(), seen_nets)
            stages += more_stages
            ports += more_ports
    return stages, ports


def check_scan(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    check("scan flops", len(flops) > 0, f"{len(flops)} scan flip-flops")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            check(f"chain {chain}", False, "scan ports missing")
            continue
        net = scan_in.getNet()
        length = 0
        problem = ""
        while True:
            stages, ports = reach(net)
            if scan_out.getName() in ports:
                if stages:
                    problem = f"scan_out[{chain}] is not at the end of its chain"
                break
            if len(stages) != 1:
                problem = f"net {net.getName()} reaches {len(stages)} SI pins"
                break
            inst = stages[0]
            if inst.getName() in seen:
                problem = f"{inst.getName()} is stitched twice"
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        check(f"chain {chain}", not problem, problem or f"{length} flops")
        lengths.append(length)
    missing = len(flops - seen)
    check("every flop on a chain", missing == 0, f"{missing} left out" if missing else "")
    if lengths:
        spread = max(lengths) - min(lengths)
        check("chain balance", spread <= CHAIN_SPREAD, f"{min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {args.odb}")
    block = db.getChip().getBlock()

    check_utilization(block)
    check_macros(block)
    check_pins(block)
    check_layers(block, args.config)
    check_scan(block)

    failed = results.count(False)
    print(f"floorplan: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
