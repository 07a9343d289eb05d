#!/usr/bin/env python3
"""Load every hand-off view back into the tools that chip integration uses, and fail on anything unexpected."""

import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

import stamp

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = tuple(stamp.CORNERS)
MODES = stamp.MODES
PARTS = ("manifest", "gds", "lef", "supply", "liberty", "timing")

# Lines that the tools print on a good load. Anything else that is neither a handoff_check line nor one of
# these fails the check.
EXPECTED = [
    r"\[INFO ODB-0227\] LEF file: \S+, created \d+ (layers|vias|library cells)(, \d+ (vias|library cells))*",
    r"\[INFO ODB-0394\] Duplicate site asap7sc7p5t in \S+ already seen in \S+",
]


class Result:
    def __init__(self):
        self.passed = []
        self.failed = []

    def record(self, name, failures, details):
        if failures:
            self.failed.append(name)
            for failure in failures:
                print(f"FAIL {name}: {failure}", flush=True)
        else:
            self.passed.append(name)
            print(f"PASS {name}: {'; '.join(details)}", flush=True)


def run(command, env, log, timeout):
    """Reports and failures of one tool session, from every line that it printed."""
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        done = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              stdin=subprocess.DEVNULL, text=True, errors="replace", timeout=timeout)
    except FileNotFoundError:
        return [], [f"{command[0]} not found"]
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        return [], [f"{command[0]} timed out after {timeout} s, log {log}"]
    log.write_text(done.stdout)
    reports, failures, unexpected = [], [], []
    for line in done.stdout.splitlines():
        if line.startswith("handoff_check: FAIL "):
            failures.append(line[len("handoff_check: FAIL "):])
        elif line.startswith("handoff_check: "):
            reports.append(line[len("handoff_check: "):])
        elif line.strip() and not any(re.fullmatch(pattern, line) for pattern in EXPECTED):
            unexpected.append(line.strip())
    failures += [f"unexpected output: {line}" for line in unexpected[:5]]
    if len(unexpected) > 5:
        failures.append(f"{len(unexpected) - 5} more lines of unexpected output")
    if done.returncode != 0:
        failures.append(f"{command[0]} exit {done.returncode}")
    if not failures and (not reports or reports[-1] != "done"):
        failures.append("the session did not finish its report")
    if failures:
        failures.append(f"log {log}")
    reports = [line for line in reports if line != "done"] + [f"{time.monotonic() - started:.0f} s"]
    return reports, failures


def ports(netlist):
    """Port bits and direction of the netlist's module, with the declarations as written."""
    text = netlist.read_text()
    found = {}
    declarations = []
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                                 text, re.M):
        declarations.append((direction, high, low, name))
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found, declarations


def wrapper(design, declarations, path):
    """A netlist whose one instance is the level's timing view, with every port of the level tied to it."""
    lines = [f"module {design}_view ({', '.join(name for _, _, _, name in declarations)});"]
    for direction, high, low, name in declarations:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in declarations)
    lines += [f"  {design} view (\n    {connections});", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def header(path):
    """Header lines of a stamped view, without their comment marks."""
    opening, closing = stamp.COMMENTS[path.suffix]
    lines = []
    with path.open(errors="replace") as handle:
        for line in handle:
            if not line.startswith(opening):
                break
            lines.append(line[len(opening):].rstrip("\n").removesuffix(closing))
    return lines


def check_manifest(folder, design, estimated_blocks, masters):
    failures, details = [], []
    manifest = folder / "MANIFEST.txt"
    if not manifest.is_file():
        return [f"missing {manifest}"], details
    rows = {}
    for line in manifest.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(stamp.FIELDS):
            failures.append(f"MANIFEST.txt line not understood: {line}")
            continue
        rows[fields[0]] = dict(zip(stamp.FIELDS, fields))
    expected = [name for name, _, _ in stamp.views(design)]
    for name in sorted(set(expected) - set(rows)):
        failures.append(f"MANIFEST.txt lists no {name}")
    for name in sorted(set(rows) - set(expected)):
        failures.append(f"MANIFEST.txt lists {name}, which is no view of {design}")
    present = {path.name for path in folder.iterdir()} - {"MANIFEST.txt"}
    for name in sorted(present - set(expected)):
        failures.append(f"unexpected file {name}")
    commits = {row["commit"] for row in rows.values()}
    if len(commits) != 1:
        failures.append(f"views of more than one commit: {' '.join(sorted(commits))}")

    typical_only = sorted(name for name in masters if re.fullmatch(r"fake(ram|regfile)\w*", name))
    estimates = 0
    for name in expected:
        path = folder / name
        if name not in rows:
            continue
        row = rows[name]
        if not path.is_file():
            failures.append(f"missing {name}")
            continue
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() != row["sha256"]:
            failures.append(f"{name} has sha256 {digest.hexdigest()}, MANIFEST.txt {row['sha256']}")
        corner = next((corner for corner in CORNERS if name == f"{design}_{corner}.lib"), None)
        due = corner in ("slow", "fast") and bool(typical_only or estimated_blocks.get(corner))
        if (row["estimate"] == "estimate") != due:
            failures.append(f"{name} is {'' if row['estimate'] == 'estimate' else 'not '}marked as an estimate "
                            f"in MANIFEST.txt, but {'should' if due else 'should not'} be")
        estimates += row["estimate"] == "estimate"
        if path.suffix == ".gds":
            continue
        lines = header(path)
        fields = dict(line.split(": ", 1) for line in lines if ": " in line)
        if not lines or not lines[0].startswith(f"{design} hand-off view: "):
            failures.append(f"{name} has no hand-off header")
            continue
        if fields.get("source database") != row["source"] and row["role"] == "final database":
            failures.append(f"{name} names source database {fields.get('source database')}, "
                            f"MANIFEST.txt {row['source']}")
        if fields.get("commit") != row["commit"]:
            failures.append(f"{name} names commit {fields.get('commit')}, MANIFEST.txt {row['commit']}")
        if ("estimate" in fields) != (row["estimate"] == "estimate"):
            failures.append(f"{name} and MANIFEST.txt disagree on whether it is an estimate")
    details.append(f"{len(expected)} views, commit {' '.join(sorted(commits))}, {estimates} estimates")
    return failures, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="the hand-off folder")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--libset", required=True, type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path, help="logs and reports; default OUT/work/check")
    parser.add_argument("--levels", nargs="+", default=["remora_slice", "remora_acc"])
    parser.add_argument("--only", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers with loads but no parasitics that a corner may have")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one tool session")
    args = parser.parse_args()
    work = args.work or args.out / "work" / "check"
    started = time.monotonic()
    result = Result()
    tools = {"PLATFORM_DIR": str(args.platform)}
    macro_libs = {path.stem: path for path in sorted((args.libset / "lib").glob("*.lib"))}
    macro_lefs = {path.stem: path for path in sorted((args.libset / "lef").glob("*.lef"))}
    if not macro_libs:
        print(f"FAIL no memory macros in {args.libset}")
        print("handoff-check: 0 passed, 1 failed")
        sys.exit(1)

    for design in args.levels:
        folder = args.out / design
        reports = work / design
        netlist = folder / f"{design}.v"
        if not netlist.is_file():
            result.record(f"{design} views", [f"missing {netlist}"], [])
            continue
        bits, declarations = ports(netlist)
        masters = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", netlist.read_text(), re.M)) - {"module"}
        macros = sorted(masters & set(macro_libs))
        blocks = sorted(name for name in masters if (args.out / name / "MANIFEST.txt").is_file())
        estimated_blocks = {}
        for block in blocks:
            for line in (args.out / block / "MANIFEST.txt").read_text().splitlines():
                fields = line.split("\t")
                for corner in CORNERS:
                    if fields[0] == f"{block}_{corner}.lib" and fields[-1] == "estimate":
                        estimated_blocks.setdefault(corner, []).append(block)
        libs = " ".join([str(macro_libs[name]) for name in macros] +
                        [str(args.out / block / f"{block}_{{corner}}.lib") for block in blocks])
        level = {**tools, "HANDOFF_DESIGN": design, "HANDOFF_DIR": str(folder), "HANDOFF_REPORTS": str(reports)}
        outline = ""
        supply_ports = None
        openroad = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads)]
        sta = ["sta", "-no_splash", "-exit", "-threads", str(args.threads)]

        if "manifest" in args.only:
            failures, details = check_manifest(folder, design, estimated_blocks, masters)
            result.record(f"{design} manifest", failures, details)

        if "gds" in args.only:
            env = {**level, "HANDOFF_GDS": str(folder / f"{design}.gds"),
                   "HANDOFF_BLOCK_GDS": " ".join(str(args.out / block / f"{block}.gds") for block in blocks)}
            found, failures = run(["klayout", "-b", "-r", str(HERE / "check_gds.py")], env, reports / "gds.log",
                                  args.timeout)
            result.record(f"{design} GDS", failures, found)
            outline = next((line for line in found if line.startswith("top cell ")), "")

        if "supply" in args.only:
            lefs = " ".join([str(macro_lefs[name]) for name in macros] +
                            [str(args.out / block / f"{block}.lef") for block in blocks])
            found, failures = run([*openroad, str(HERE / "check_supply.tcl")], {**level, "HANDOFF_LEFS": lefs},
                                  reports / "supply.log", args.timeout)
            if not failures:
                supply_ports = set((reports / "supply_ports.txt").read_text().split())
                extra = sorted(supply_ports - set(bits))
                missing = sorted(set(bits) - supply_ports)
                nets = re.findall(r"(\S+) \d+", next((line.split(" supply pins on ")[-1] for line in found
                                                       if " supply pins on " in line), ""))
                if missing:
                    failures.append(f"{len(missing)} ports of {design}.v are no ports of {design}.pg.v, such as "
                                    f"{missing[0]}")
                if not extra:
                    failures.append(f"{design}.pg.v has no supply ports: the cells' supply pins are on nets "
                                    f"{' '.join(nets) or 'none'}, which are no ports of {design}")
                elif sorted(nets) != extra:
                    failures.append(f"supply pins on nets {' '.join(nets) or 'none'}, supply ports {' '.join(extra)}")
                found.insert(-1, f"supply ports {' '.join(extra) or 'none'}")
            result.record(f"{design} supply netlist", failures, found)

        if "lef" in args.only:
            found, failures = run([*openroad, str(HERE / "check_lef.tcl")], level, reports / "lef.log", args.timeout)
            if not failures:
                pins = set((reports / "lef_pins.txt").read_text().split())
                missing = sorted(set(bits) - pins)
                extra = sorted(pins - set(bits))
                supplies = sorted(supply_ports - set(bits)) if supply_ports is not None else extra
                if missing:
                    failures.append(f"{len(missing)} ports of {design}.v have no LEF pin, such as {missing[0]}")
                if extra != supplies:
                    failures.append(f"LEF pins {' '.join(extra[:6]) or 'none'} beside the ports of {design}.v, "
                                    f"against supply ports {' '.join(supplies) or 'none'} of {design}.pg.v")
                size = re.search(r" class BLOCK ([\d.]+) ([\d.]+) um", " ".join(found))
                box = re.search(r"top cell \S+ ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", outline)
                if not size:
                    failures.append("no LEF macro size in the report")
                elif box:
                    width = float(box.group(3)) - float(box.group(1))
                    height = float(box.group(4)) - float(box.group(2))
                    if abs(width - float(size.group(1))) > 0.001 or abs(height - float(size.group(2))) > 0.001:
                        failures.append(f"LEF size {size.group(1)} x {size.group(2)} um, GDS outline "
                                        f"{width:.3f} x {height:.3f} um")
                    else:
                        found.insert(-1, "size as the GDS outline")
            result.record(f"{design} LEF", failures, found)

        if "liberty" in args.only:
            wrapper(design, declarations, reports / "view.v")
            text = (folder / f"{design}_slow.lib").read_text() if (folder / f"{design}_slow.lib").is_file() else ""
            clocks = re.findall(r'pin\("(\w+)"\)\s*\{[^{}]*?clock\s*:\s*true\s*;', text)
            env = {**level, "HANDOFF_WRAPPER": str(reports / "view.v"), "HANDOFF_CLOCKS": " ".join(clocks)}
            if not clocks:
                found, failures = [], [f"no clock pin in {design}_slow.lib"]
            else:
                found, failures = run([*sta, str(HERE / "check_liberty.tcl")], env, reports / "liberty.log",
                                      args.timeout)
            # write_timing_model gives the supply pins as inputs, which stand open beside the netlist's ports.
            pins = next((line for line in found if line.startswith("view pins ")), "")
            if not failures:
                matched = re.fullmatch(r"view pins (\d+), unconnected ?(.*)", pins)
                count, open_pins = (int(matched.group(1)), sorted(matched.group(2).split())) if matched else (0, [])
                supplies = sorted(supply_ports - set(bits)) if supply_ports is not None else open_pins
                if count != len(bits) + len(supplies) or open_pins != supplies:
                    failures.append(f"the view's pins are not the {len(bits)} port bits of {design}.v and the "
                                    f"supply pins {' '.join(supplies)}: {pins}")
            result.record(f"{design} Liberty", failures, found)

        if "timing" in args.only:
            for corner in args.corners:
                for mode in args.modes:
                    env = {**level, "HANDOFF_CORNER": corner, "HANDOFF_MODE": mode, "HANDOFF_LIBS": libs,
                           "HANDOFF_REPORTS": str(reports / f"{mode}_{corner}")}
                    found, failures = run([*sta, str(HERE / "check_timing.tcl")], env,
                                          reports / f"timing_{mode}_{corner}.log", args.timeout)
                    annotation = re.search(r"annotation (\d+) unannotated drivers with loads, \d+ without, "
                                           r"(\d+) partly annotated", " ".join(found))
                    if not failures and not annotation:
                        failures.append("no annotation report")
                    elif annotation and int(annotation.group(1)) + int(annotation.group(2)) > args.max_unannotated:
                        failures.append(f"{annotation.group(1)} drivers without parasitics and {annotation.group(2)} "
                                        f"partly annotated, over the limit of {args.max_unannotated}")
                    for line in found:
                        if line.startswith("check_setup "):
                            failures.append(line)
                    result.record(f"{design} timing {mode} {corner}", failures, found)

    print(f"handoff-check: {time.monotonic() - started:.0f} s, reports in {work}")
    print(f"handoff-check: {len(result.passed)} passed, {len(result.failed)} failed")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
