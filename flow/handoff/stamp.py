#!/usr/bin/env python3
"""Give each hand-off view of one level a header naming its sources and commit, and write the level's MANIFEST.txt."""

import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".v": ("// ", ""), ".spef": ("// ", ""), ".sdc": ("# ", "")}
FIELDS = ("file", "sha256", "commit", "role", "source", "estimate")


def views(design):
    """File name, view and role of each view that a level hands off, in manifest order."""
    yield f"{design}.gds", "layout, the final merged GDS", "final GDS"
    yield f"{design}.lef", "LEF abstract (write_abstract_lef)", "final database"
    for corner in CORNERS:
        yield f"{design}_{corner}.lib", f"Liberty timing model at the {corner} corner (write_timing_model)", \
            "final database"
    yield f"{design}.v", "netlist without supply pins or physical-only cells (write_verilog)", "final database"
    yield f"{design}.pg.v", "netlist with supply pins and every cell (write_verilog -include_pwr_gnd)", \
        "final database"
    for corner in CORNERS:
        yield f"{design}_{corner}.spef", f"parasitics at the {corner} corner", "final database"
    for mode in MODES:
        yield f"{design}_{mode}.sdc", f"constraints of the {mode} mode (write_sdc)", "final database"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"stamp: no commit: {head.stderr.strip()}")
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def shown(path):
    """A source path relative to the repository where it lies inside it."""
    path = pathlib.Path(os.path.abspath(path))
    try:
        return str(path.relative_to(pathlib.Path.cwd()))
    except ValueError:
        return str(path)


def manifest(folder):
    """Rows of a written MANIFEST.txt by file name."""
    rows = {}
    for line in (folder / "MANIFEST.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            fields = line.split("\t")
            if len(fields) != len(FIELDS):
                sys.exit(f"stamp: {folder / 'MANIFEST.txt'} line not understood: {line}")
            rows[fields[0]] = dict(zip(FIELDS, fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="the level's hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", required=True, help="the committed SDC that the views were written from")
    parser.add_argument("--parasitics", required=True,
                        help="folder of sign-off's SS, TT and FF.spef, or 'extracted' for the platform's rules")
    parser.add_argument("--typical-only", nargs="*", default=[], help="macros that have a typical Liberty view only")
    parser.add_argument("--lef-note", help="a line for the LEF's header")
    parser.add_argument("--block", action="append", default=[], type=pathlib.Path,
                        help="hand-off folder of a block that the level instantiates")
    args = parser.parse_args()

    for source in (args.odb, args.gds, args.sdc):
        if not pathlib.Path(source).is_file():
            sys.exit(f"stamp: missing source {source}")
    missing = [name for name, _, _ in views(args.design) if not (args.dir / name).is_file()]
    if missing:
        sys.exit(f"stamp: missing views in {args.dir}: {' '.join(missing)}")
    version = commit()

    # cells of the level that rest on typical-only models, directly or through a block's estimated views
    netlist = (args.dir / f"{args.design}.v").read_text()
    masters = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", netlist, re.M))
    typical_only = sorted(masters & set(args.typical_only))
    estimated_blocks = {}
    for block in args.block:
        rows = manifest(block)
        name = block.name
        if name not in masters:
            sys.exit(f"stamp: {args.design}.v instantiates no {name}")
        for corner in CORNERS:
            if rows[f"{name}_{corner}.lib"]["estimate"] != "-":
                estimated_blocks.setdefault(corner, []).append(name)

    lines = ["# " + "\t".join(FIELDS)]
    notes = []
    for name, view, role in views(args.design):
        path = args.dir / name
        source = args.gds if role == "final GDS" else args.odb
        header = [f"{args.design} hand-off view: {view}", f"source database: {shown(args.odb)}"]
        estimate = ""
        corner = next((corner for corner in CORNERS if name.endswith(f"_{corner}.lib")), None)
        if name.endswith(".lef") and args.lef_note:
            header.append(args.lef_note)
        if name.endswith(".spef"):
            spef_corner = next(corner for corner in CORNERS if name.endswith(f"_{corner}.spef"))
            if args.parasitics == "extracted":
                header.append("extracted with the platform's rcx_patterns.rules, whose one process corner serves "
                              "all three")
            else:
                spef = pathlib.Path(args.parasitics) / f"{CORNERS[spef_corner]}.spef"
                header.append(f"parasitics: sign-off's {shown(spef)}")
        if corner:
            header.append(f"constraints: {shown(args.sdc)} without set_driving_cell, inputs with ideal drive")
            header.append(f"parasitics: {args.design}_{corner}.spef of this hand-off")
            if corner != "typical":
                reasons = []
                if typical_only:
                    reasons.append(f"{', '.join(typical_only)} {'has' if len(typical_only) == 1 else 'have'} "
                                   "a typical Liberty view only")
                if estimated_blocks.get(corner):
                    reasons.append(f"the {corner} views of {', '.join(estimated_blocks[corner])} are estimates")
                if reasons:
                    estimate = "; ".join(reasons) + f", so the arcs through them at the {corner} corner are estimated"
        if name.endswith(".sdc"):
            mode = name[len(args.design) + 1:-len(".sdc")]
            header.append(f"constraints: {shown(args.sdc)} in {mode} mode, port delays referenced to the register "
                          "nearest the mean clock arrival at all three corners")
        header.append(f"commit: {version}")
        if estimate:
            header.append(f"estimate: {estimate}")
            notes.append(f"# estimate {name}: {estimate}")

        if path.suffix != ".gds":
            opening, closing = COMMENTS[path.suffix]
            text = path.read_bytes()
            if text.startswith(opening.encode() + f"{args.design} hand-off view:".encode()):
                sys.exit(f"stamp: {path} already has a header")
            stamped = "".join(f"{opening}{line}{closing}\n" for line in header).encode()
            path.write_bytes(stamped + text)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append("\t".join([name, digest, version, role, shown(source), "estimate" if estimate else "-"]))

    (args.dir / "MANIFEST.txt").write_text("\n".join(lines + notes) + "\n")
    print(f"stamp: {len(lines) - 1} views of {args.design} in {args.dir}, commit {version}, "
          f"{len(notes)} estimates")


if __name__ == "__main__":
    main()
