#!/usr/bin/env python3
"""Four-state reset simulation of remora_acc in Icarus Verilog, on the RTL or with netlists in its place."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")
MODULE_NAME = re.compile(r"^\s*(?:macromodule|module)\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


class CheckError(Exception):
    pass


def modules_in(path):
    return set(MODULE_NAME.findall(path.read_text(errors="replace")))


def kit_modules():
    """Port directions of every kit cell, keyed by module name, with the file that defines it."""
    modules = {}
    for name in KIT_FILES:
        path = KIT_CELLS / name
        if not path.is_file():
            raise CheckError(f"kit cell models missing: {path}")
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            module, port_list, body = match.groups()
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(ports) != set(directions):
                raise CheckError(f"{path}: cannot read the ports of {module}")
            if module not in modules:
                modules[module] = (path, [(port, directions[port]) for port in ports])
    return modules


def cell_wrapper(name, base, ports):
    """A wrapper that gives an LVT or SLVT cell the function of its RVT model."""
    sequential = any(port == "CLK" for port, _ in ports)
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = []
    for port, direction in ports:
        inner = port
        if sequential and direction == "input" and port != "CLK":
            inner = f"settled_{port}"
            lines.append(f"  wire {inner};")
            lines.append(f"  assign #1 {inner} = {port};")
        elif sequential and direction == "output" and port != "GCLK":
            inner = f"cell_{port}"
            lines.append(f"  wire {inner};")
            lines.append(f"  assign #1 {port} = {inner};")
        connections.append(f".{port}({inner})")
    lines.append(f"  {base} u_cell ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(sources, work):
    """Kit files and wrappers for every ASAP7 cell that the sources instantiate.

    The kit ships RVT models only. LVT and SLVT cells get wrappers around them, and the wrappers of sequential
    cells delay their data inputs and outputs by 1 ps. The clock tree has no delay in this simulation, so
    without that a flop late in the tree could take the new value of a flop early in it.
    """
    used = set()
    for path in sources:
        used.update(match.group(0) for match in CELL_NAME.finditer(path.read_text(errors="replace")))

    kit = kit_modules()
    wrappers = []
    files = set()
    for name in sorted(used):
        base_name, flavor = CELL_NAME.fullmatch(name).groups()
        base = f"{base_name}_ASAP7_75t_R"
        if base not in kit:
            raise CheckError(f"no kit model for {name}")
        path, ports = kit[base]
        files.add(path)
        if flavor == "R":
            if any(port == "CLK" for port, _ in ports):
                raise CheckError(f"{name} is read straight from the kit, so it cannot get the 1 ps data delay")
            continue
        wrappers.append(cell_wrapper(name, base, ports))

    wrapper_file = work / "cell_wrappers.v"
    wrapper_file.write_text("`timescale 1ps/1ps\n\n" + "\n\n".join(wrappers) + "\n")
    return [wrapper_file] + sorted(files, key=lambda path: KIT_FILES.index(path.name)), len(wrappers)


def rtl_sources(replacements):
    """The design's RTL and memory models, less every file that defines a replaced module."""
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]] + sorted((ROOT / "models").glob("*.sv"))
    replaced = set()
    for path in replacements:
        found = modules_in(path)
        if not found:
            raise CheckError(f"{path} defines no module")
        replaced |= found
    kept = []
    displaced = set()
    for path in rtl:
        if not path.is_file():
            raise CheckError(f"RTL file missing: {path}")
        defined = modules_in(path)
        if defined & replaced:
            if defined - replaced:
                raise CheckError(f"{path} defines {' '.join(sorted(defined - replaced))} besides a replaced module")
            displaced |= defined
            continue
        kept.append(path)
    return kept, sorted(displaced)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as error:
        log.write_text(error.stdout.decode(errors="replace") if error.stdout else "")
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def judge(output):
    """Reads the bench's output line by line. Any line not understood fails the run."""
    samples = None
    unknown = []
    ended = False
    ready_cycle = None
    for line in output.splitlines():
        if not line.strip():
            continue
        if line.startswith("reset_sim: unknown") or line.startswith("reset_sim: reset too short"):
            unknown.append(line)
        elif match := re.fullmatch(r"reset_sim: (\d+) clk samples and (\d+) reg_clk samples, (\d+) unknown", line):
            samples = tuple(int(value) for value in match.groups())
        elif match := re.fullmatch(r"reset_sim: desc_ready first high (\d+) cycles after release", line):
            ready_cycle = int(match.group(1))
        elif line == "reset_sim: desc_ready never high":
            ready_cycle = -1
        elif line == "reset_sim: end of run":
            ended = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line):
            pass
        else:
            raise CheckError(f"unexpected simulator output: {line}")
    if not ended or samples is None:
        raise CheckError("the bench did not reach its end")
    return samples, unknown, ready_cycle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], type=pathlib.Path,
                        help="netlist or RTL file whose modules stand in for the RTL modules of the same name")
    parser.add_argument("--cycles", type=int, default=600, help="clk cycles after the resets are released")
    parser.add_argument("--work", type=pathlib.Path,
                        default=pathlib.Path("build/own-checks/reset_sim"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    label = "reset_sim " + (" ".join(str(path) for path in args.replace) if args.replace else "rtl")
    try:
        for path in args.replace:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        for stale in ("sim.vvp", "compile.log", "run.log", "cell_wrappers.v"):
            (args.work / stale).unlink(missing_ok=True)

        bench = ROOT / "tb/reset_sim_tb.sv"
        rtl, replaced = rtl_sources(args.replace)
        gate_level = any(CELL_NAME.search(path.read_text(errors="replace")) for path in args.replace)
        cells, wrapper_count = cell_models(rtl + args.replace, args.work) if gate_level else ([], 0)
        defines = ["-DASAP7_CELL_MODELS"] if cells else []
        sources = [bench, *rtl, *args.replace, *cells]

        run(["iverilog", "-g2012", "-s", "reset_sim_tb", *defines, "-o", str(args.work / "sim.vvp"),
             *map(str, sources)], args.timeout, args.work / "compile.log")
        output = run(["vvp", "-n", str(args.work / "sim.vvp"), f"+cycles={args.cycles}"], args.timeout,
                     args.work / "run.log")
        (core_samples, register_samples, unknown_count), unknown, ready_cycle = judge(output)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    if replaced:
        print(f"note: {' '.join(replaced)} from {' '.join(map(str, args.replace))}"
              + (f", {wrapper_count} LVT/SLVT cell wrappers over the kit's RVT models" if cells else ""))
    if ready_cycle is not None:
        print("note: " + ("desc_ready never rose" if ready_cycle < 0
                          else f"desc_ready rose {ready_cycle} cycles after release"))
    for line in unknown[:10]:
        print(line)
    if unknown_count or unknown:
        print(f"FAIL {label}: {max(unknown_count, len(unknown))} of {core_samples + register_samples} samples "
              f"had an unknown control output")
        return 1
    print(f"PASS {label}: {core_samples} clk and {register_samples} reg_clk samples of the control outputs, "
          f"all known, {args.cycles} cycles after release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
