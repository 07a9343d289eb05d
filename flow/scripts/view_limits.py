#!/usr/bin/env python3
"""Give a written timing view the kit's slew limit for the pins that have none.

write_timing_model writes the slice's view without any max_transition, so a top that reads it judges no slew at
a slice's input pins, where the slice's own cells have the kit's limit. Flat timing of acc_22 found 1.17 ns at
u_slice2/desc_data[124] at FF, which the top's sign-off could not see. This script gives every input pin of the
view the kit's default_max_transition of the same corner, after its direction (OpenSTA applies a library's
default to no macro pin).

    view_limits.py --kit-lib KIT.lib[.gz] VIEW.lib
"""
import argparse
import gzip
import re
import sys

LIMIT = re.compile(r"^\s*default_max_transition\s*:\s*([-\d.eE+]+)\s*;", re.M)
TIME_UNIT = re.compile(r"^(\s*)time_unit\s*:\s*\"([^\"]+)\"\s*;\s*$", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit-lib", required=True, help="a cell library of the kit at the view's corner")
    parser.add_argument("view")
    args = parser.parse_args()
    kit = read_text(args.kit_lib)
    found = LIMIT.search(kit)
    units = TIME_UNIT.search(kit)
    if not found or not units:
        sys.exit(f"view_limits: no default_max_transition or time_unit in {args.kit_lib}")
    view = read_text(args.view)
    view_units = TIME_UNIT.search(view)
    if not view_units:
        sys.exit(f"view_limits: no time_unit in {args.view}")
    if view_units.group(2) != units.group(2):
        sys.exit(f"view_limits: the view's time unit {view_units.group(2)} differs from the kit's {units.group(2)}")
    if re.search(r"^\s*max_transition\s*:", view, re.M):
        sys.exit(f"view_limits: {args.view} already has a max_transition")
    direction = re.compile(r"^(\s*)direction\s*:\s*(input|inout)\s*;\s*$", re.M)
    count = len(direction.findall(view))
    if count == 0:
        sys.exit(f"view_limits: no input pin in {args.view}")
    view = direction.sub(lambda m: f"{m.group(0)}\n{m.group(1)}max_transition : {found.group(1)};", view)
    with open(args.view, "w") as handle:
        handle.write(view)
    print(f"view_limits: {count} input pins of {args.view} take max_transition {found.group(1)} {units.group(2)} "
          f"from {args.kit_lib}")


if __name__ == "__main__":
    main()
