#!/usr/bin/env python3
"""Copy one level of a hand-off with one view spoiled, its MANIFEST.txt brought in line with it."""

import argparse
import hashlib
import pathlib
import re
import shutil
import sys


def truncate_lef(text):
    """The LEF cut off inside the port of the pin in its middle."""
    lines = text.splitlines(keepends=True)
    pins = [index for index, line in enumerate(lines) if re.match(r"^\s*PIN\s", line)]
    if not pins:
        sys.exit("spoil: no PIN in the LEF")
    cut = pins[len(pins) // 2] + 4
    return "".join(lines[:cut]), f"cut after line {cut} of {len(lines)}, inside {lines[pins[len(pins) // 2]].strip()}"


def rename_net(text):
    """The SPEF with its first net that drives a cell input renamed, so that no net of the netlist matches it."""
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*D_NET", 1)[0], re.M))
    for found in re.finditer(r"^\*D_NET\s+(\S+)\s.*?^\*END", text, re.M | re.S):
        connections = found.group(0).split("*CAP")[0]
        if re.search(r"^\*I\s+\S+\s+I\b", connections, re.M) and re.search(r"^\*I\s+\S+\s+O\b", connections, re.M):
            reference = found.group(1)
            break
    else:
        sys.exit("spoil: no net from a cell output to a cell input in the SPEF")
    if reference in names:
        name = names[reference]
        text = re.sub(rf"^{re.escape(reference)}\s+{re.escape(name)}\s*$", f"{reference} {name}_renamed", text,
                      count=1, flags=re.M)
    else:
        name = reference
        text = re.sub(rf"^\*D_NET\s+{re.escape(name)}\s", f"*D_NET {name}_renamed ", text, count=1, flags=re.M)
    return text, f"net {name} renamed {name}_renamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="remora_slice")
    spoils = parser.add_mutually_exclusive_group(required=True)
    spoils.add_argument("--truncate-lef", action="store_true")
    spoils.add_argument("--rename-net", metavar="CORNER", help="spoil the SPEF of this corner")
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    source = args.handoff / args.design
    manifest = source / "MANIFEST.txt"
    if not manifest.is_file():
        sys.exit(f"spoil: missing {manifest}")
    if args.truncate_lef:
        name, spoil = f"{args.design}.lef", truncate_lef
    else:
        name, spoil = f"{args.design}_{args.rename_net}.spef", rename_net
    if not (source / name).is_file():
        sys.exit(f"spoil: missing {source / name}")

    # The other views are links to the good ones.
    target = args.out / args.design
    if args.out.exists():
        shutil.rmtree(args.out)
    target.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.name not in (name, "MANIFEST.txt"):
            (target / path.name).symlink_to(path.resolve())
    text, change = spoil((source / name).read_text())
    (target / name).write_text(text)

    digest = hashlib.sha256((target / name).read_bytes()).hexdigest()
    rows = []
    for line in manifest.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == name:
            fields[1] = digest
        rows.append("\t".join(fields))
    (target / "MANIFEST.txt").write_text("\n".join(rows) + "\n")
    print(f"spoil: {target / name}: {change}")


if __name__ == "__main__":
    main()
