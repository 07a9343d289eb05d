#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist in Icarus Verilog."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from reset_sim import CELL_NAME, CheckError, ROOT, cell_models, kit_modules, run  # noqa: E402

PREFIX_CYCLES = 32
WALK_SPAN = 32
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def net_name(text):
    """Canonical name of a single-bit net expression, or None for a constant or concatenation."""
    text = text.strip()
    if not text or text.startswith("{") or re.match(r"\d", text):
        return None
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        rest = rest.strip()
        name = name if SIMPLE_NAME.fullmatch(name) else "\\" + name
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


def split_connections(body):
    """Pin and expression pairs of a named port list."""
    pairs = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pairs
        open_paren = body.find("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        pairs.append((pin, body[open_paren + 1:index]))
        position = index + 1


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}

    def expand(self, expression):
        """Bit nets of a connection, most significant first, with None for a constant bit."""
        expression = expression.strip()
        items = [expression]
        if expression.startswith("{"):
            items = split_top_level(expression[1:-1])
        nets = []
        for item in items:
            item = item.strip()
            if constant := re.fullmatch(r"(\d+)'[bhdo]\w+", item):
                nets.extend([None] * int(constant.group(1)))
            elif part := re.fullmatch(r"(.*?)\s*\[(\d+):(\d+)\]", item):
                name = net_name(part.group(1))
                nets.extend(reversed(bits(name, (int(part.group(2)), int(part.group(3))))))
            elif (name := net_name(item)) in self.widths and self.widths[name]:
                nets.extend(reversed(bits(name, self.widths[name])))
            else:
                nets.append(name)
        return nets


def split_top_level(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return items


def bits(name, width):
    """Bit names of a net, least significant first."""
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def parse_netlist(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule", text, re.S):
        module = Module(net_name(match.group(1)))
        for statement in match.group(2).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if declaration := re.match(r"(input|output|inout|wire|reg|supply0|supply1)\s+(?:wire\s+)?"
                                       r"(?:\[(\d+):(\d+)\]\s*)?(.*)", statement):
                kind, high, low, names = declaration.groups()
                width = (int(high), int(low)) if high is not None else None
                for name in split_top_level(names):
                    name = net_name(name)
                    module.widths[name] = width
                    if kind in ("input", "output", "inout"):
                        module.ports[name] = (kind, width)
            elif assignment := re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement):
                for left, right in zip(module.expand(assignment.group(1)), module.expand(assignment.group(2))):
                    module.assigns[left] = right
            elif instance := re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*)\)$",
                                      statement):
                master, name, body = instance.groups()
                module.instances.append((net_name(master), net_name(name), split_connections(body)))
            else:
                raise CheckError(f"{path}: statement not understood: {statement[:120]}")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} defines no module")
    return modules


class ChainTracer:
    def __init__(self, modules):
        self.modules = modules
        self.kit = kit_modules()
        self.drivers = {}
        self.paths = {}

    def pin_bits(self, module, master, connections):
        """Pin bits of an instance with their nets, and the directions of its pins."""
        if CELL_NAME.fullmatch(master):
            base = CELL_NAME.sub(lambda match: match.group(1) + "_ASAP7_75t_R", master)
            if base not in self.kit:
                raise CheckError(f"no kit model for {master}")
            directions = dict(self.kit[base][1])
            return {pin: net_name(expression) for pin, expression in connections}, directions
        if master not in self.modules:
            return {}, {}
        inner = self.modules[master]
        nets, directions = {}, {}
        for pin, expression in connections:
            if pin not in inner.ports:
                raise CheckError(f"{module.name}: {master} has no port {pin}")
            direction, width = inner.ports[pin]
            pin_bits = list(reversed(bits(pin, width)))
            expanded = module.expand(expression)
            if len(expanded) != len(pin_bits):
                raise CheckError(f"{module.name}: {len(expanded)} bits on {master}.{pin} of {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, expanded):
                nets[pin_bit] = net
                directions[pin_bit] = direction
        return nets, directions

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for master, name, connections in module.instances:
                nets, directions = self.pin_bits(module, master, connections)
                for pin, net in nets.items():
                    if net is not None and directions.get(pin) == "output":
                        drivers[net] = (master, name, pin, nets)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def trace(self, module_name, port):
        """Flops, inversions and the input port bit reached, walking back from an output port bit."""
        key = (module_name, port)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        inputs = {bit for name, (direction, width) in module.ports.items() if direction == "input"
                  for bit in bits(name, width)}
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        net = port
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{module_name}: chain to {port} loops at {net}")
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                if net is None:
                    raise CheckError(f"{module_name}: {port} is tied to a constant")
                continue
            if net in inputs:
                break
            if net not in drivers:
                raise CheckError(f"{module_name}: {net} on the chain to {port} has no driver")
            master, name, pin, nets = drivers[net]
            cell = CELL_NAME.fullmatch(master)
            stem = cell.group(1) if cell else ""
            if re.match(r"(BUF|HB)", stem):
                net = nets.get("A")
            elif stem.startswith("INV"):
                inversions += 1
                net = nets.get("A")
            elif stem.startswith("SDF") and pin == "QN":
                flops.append(f"{module_name}/{name}")
                inversions += 1
                net = nets.get("SI")
            elif re.match(r"DLL|DHL", stem) and pin == "Q":
                # a lockup latch holds the bit for half a cycle and adds no shift stage
                net = nets.get("D")
            elif master in self.modules:
                inner_flops, inner_inversions, inner_port = self.trace(master, pin)
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                net = nets.get(inner_port)
            else:
                raise CheckError(f"{module_name}: the chain to {port} meets {master} {name} (pin {pin})")
            if net is None:
                raise CheckError(f"{module_name}: the chain to {port} ends on a constant or open pin at {name}")
        self.paths[key] = (flops, inversions, net)
        return self.paths[key]


def read_chain_record(path):
    lengths = {}
    for line in path.read_text().splitlines():
        if match := re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line):
            lengths[int(match.group(3))] = int(match.group(4))
        elif line.strip() and not line.startswith("  "):
            raise CheckError(f"{path}: line not understood: {line}")
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return lengths


def write_netlist(odb, work, timeout):
    netlist = work / (odb.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], timeout, work / "write_netlist.log")
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {odb}")
    return netlist


def parse_bits(text, width):
    selected = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        selected.update(range(int(low), int(high or low) + 1))
    if not selected or max(selected) >= width:
        raise CheckError(f"scan bits {text} outside scan_out[{width - 1}:0]")
    return sorted(selected)


def stimulus(chain, cycles):
    walk = PREFIX_CYCLES + 4 + 3 * (chain % 8)
    return [("0011"[cycle % 4] if cycle < PREFIX_CYCLES else "1" if cycle == walk else "0") for cycle in range(cycles)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path, help="stitched Verilog netlist")
    source.add_argument("--odb", type=pathlib.Path, help="stitched database, written out with openroad")
    parser.add_argument("--extra", action="append", default=[], type=pathlib.Path,
                        help="netlists of submodules, such as the slice's under the top")
    parser.add_argument("--chains", type=pathlib.Path,
                        help="the stitch record (scan_chains.txt); default: the one beside the input, if any")
    parser.add_argument("--bits", help="scan bits to shift, such as 32-35; default: every scan_out bit")
    parser.add_argument("--work", type=pathlib.Path,
                        default=pathlib.Path("build/own-checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    given = args.netlist or args.odb
    label = f"scan_shift {given}"
    try:
        for path in [given, *args.extra] + ([args.chains] if args.chains else []):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        for stale in ("sim.vvp", "compile.log", "run.log", "patterns.txt", "cell_wrappers.v"):
            (args.work / stale).unlink(missing_ok=True)
        netlist = write_netlist(args.odb.resolve(), args.work, args.timeout) if args.odb else args.netlist

        # chains in the netlist
        modules = {}
        for path in [netlist, *args.extra]:
            modules.update(parse_netlist(path))
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in parse_netlist(netlist) if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"{netlist}: expected one top module, found {' '.join(tops) or 'none'}")
        top = modules[tops[0]]
        for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if port not in top.ports:
                raise CheckError(f"{top.name} has no port {port}")
        high, low = top.ports["scan_out"][1] or (0, 0)
        width = high + 1
        if low != 0 or top.ports["scan_in"][1] != top.ports["scan_out"][1]:
            raise CheckError(f"{top.name}: scan_in and scan_out must both be [{high}:0]")
        selected = parse_bits(args.bits, width) if args.bits else list(range(width))

        tracer = ChainTracer(modules)
        chains = {}
        for bit in selected:
            flops, inversions, start = tracer.trace(top.name, f"scan_out[{bit}]")
            if start != f"scan_in[{bit}]":
                raise CheckError(f"scan_out[{bit}] is reached from {start}, not from scan_in[{bit}]")
            if not flops:
                raise CheckError(f"scan_out[{bit}] is wired straight to scan_in[{bit}]")
            chains[bit] = (len(flops), inversions % 2)

        record = args.chains
        if record is None and (given.parent / "scan_chains.txt").is_file():
            record = given.parent / "scan_chains.txt"
        notes = []
        if record:
            recorded = read_chain_record(record)
            for bit, (length, _) in chains.items():
                if bit not in recorded:
                    raise CheckError(f"{record} has no chain to scan_out[{bit}]")
                if recorded[bit] != length:
                    raise CheckError(f"chain {bit}: {length} flops in the netlist, {recorded[bit]} in {record}")
            notes.append(f"lengths agree with {record}")
        else:
            notes.append("no stitch record, lengths from the netlist alone")

        # stimulus
        cycles = max(length for length, _ in chains.values()) + PREFIX_CYCLES + WALK_SPAN
        streams = {bit: stimulus(bit, cycles) for bit in chains}
        with open(args.work / "patterns.txt", "w") as patterns:
            for cycle in range(cycles):
                patterns.write("".join(streams[bit][cycle] if bit in streams else "0"
                                       for bit in reversed(range(width))) + "\n")

        # simulation
        cells, _ = cell_models([netlist, *args.extra], args.work)
        macro_models = sorted((ROOT / "models").glob("*.sv"))
        defines = [f"-DSCAN_TOP={top.name}", f"-DSCAN_WIDTH={width}", "-DASAP7_CELL_MODELS"]
        if "reg_clk" in top.ports:
            defines.append("-DSCAN_REG_CLK")
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", *defines, "-o", str(args.work / "sim.vvp"),
             str(ROOT / "tb/scan_shift_tb.sv"), str(netlist), *map(str, args.extra), *map(str, macro_models),
             *map(str, cells)], args.timeout, args.work / "compile.log")
        output = run(["vvp", "-n", str(args.work / "sim.vvp"), f"+patterns={args.work / 'patterns.txt'}"],
                     args.timeout, args.work / "run.log")

        observed = []
        ended = False
        for line in output.splitlines():
            if match := re.fullmatch(r"scan_shift: (\d+) ([01xzXZ]+)", line):
                if int(match.group(1)) != len(observed) or len(match.group(2)) != width:
                    raise CheckError(f"simulator output out of order: {line}")
                observed.append(match.group(2).lower()[::-1])
            elif line == f"scan_shift: end of run after {cycles} cycles":
                ended = True
            elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line) or not line.strip():
                continue
            else:
                raise CheckError(f"unexpected simulator output: {line}")
        if not ended or len(observed) != cycles:
            raise CheckError(f"the bench stopped after {len(observed)} of {cycles} cycles")
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    failed = 0
    for bit, (length, inverting) in sorted(chains.items()):
        mismatches = []
        for cycle in range(cycles):
            source = cycle + 1 - length
            if source < 0:
                expected = "x"
            else:
                expected = str(int(streams[bit][source]) ^ inverting)
            actual = observed[cycle][bit]
            if actual == "z":
                actual = "x"
            if actual != expected:
                mismatches.append((cycle, expected, actual))
        kind = "inverting" if inverting else "non-inverting"
        if mismatches:
            failed += 1
            cycle, expected, actual = mismatches[0]
            print(f"chain {bit}: {length} flops, {kind}: {len(mismatches)} of {cycles} cycles wrong, first at "
                  f"cycle {cycle} ({actual} for {expected})")
        else:
            print(f"chain {bit}: {length} flops, {kind}: pattern out after exactly {length} cycles")
    for note in notes:
        print(f"note: {note}")
    if failed:
        print(f"FAIL {label}: {failed} of {len(chains)} chains shift wrongly")
        return 1
    print(f"PASS {label}: {len(chains)} chains of {min(c[0] for c in chains.values())} to "
          f"{max(c[0] for c in chains.values())} flops shift correctly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
