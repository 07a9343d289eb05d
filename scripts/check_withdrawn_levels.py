#!/usr/bin/env python3
"""Checks that no level's libraries, library set or netlists hold or name the withdrawn fakeregfile_128x64."""

import argparse
import gzip
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
WITHDRAWN = b"fakeregfile_128x64"
LIST_VARIABLES = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES", "SLOW_LIB_FILES", "FAST_LIB_FILES",
                  "ADDITIONAL_LIBS", "GDS_FILES", "ADDITIONAL_GDS"]
DEFAULT_LEVELS = [
    ("remora_slice", "flow/remora_slice/config.mk", "build/remora_slice/base/results"),
    ("remora_acc", "flow/remora_acc/config.mk", "build/remora_acc/results"),
]


class CheckError(Exception):
    pass


def flow_lists(config, work):
    """The flow's own expansion of the library variables and of LIBSET_DIR."""
    variables = LIST_VARIABLES + ["LIBSET_DIR"]
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work}"] + [f"print-{name}" for name in variables]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=300)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"make: {error}")
    if result.returncode != 0:
        raise CheckError(f"the flow could not expand {config}:\n" + "\n".join(result.stdout.splitlines()[-8:]))
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(":")
        if separator and name in variables:
            values[name] = value.split()
    missing = [name for name in variables if name not in values]
    if missing:
        raise CheckError(f"the flow printed no value for {' '.join(missing)}")
    return values


def names_withdrawn(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rb") as handle:
            tail = b""
            while chunk := handle.read(1 << 22):
                if WITHDRAWN in tail + chunk:
                    return True
                tail = chunk[-len(WITHDRAWN):]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return WITHDRAWN.decode() in path.name


def library_set_findings(folder):
    findings = []
    files = [path for path in sorted(folder.rglob("*")) if path.is_file()]
    if not files:
        return [f"library set {folder} is empty"]
    for path in files:
        if path.name == "libset.txt":
            # the manifest may record the macro as withdrawn, and nothing more
            for line in path.read_text().splitlines():
                if WITHDRAWN.decode() in line and line.split() != [WITHDRAWN.decode(), "withdrawn"]:
                    findings.append(f"{path}: {line}")
        elif names_withdrawn(path):
            findings.append(f"{path} holds or names it")
    return findings


def check_level(name, config, results, work):
    findings = []
    checked = 0
    if not config.is_file():
        raise CheckError(f"no config {config}")
    lists = flow_lists(config.resolve(), work)

    for variable in LIST_VARIABLES:
        for entry in lists[variable]:
            path = pathlib.Path(entry)
            if not path.is_file():
                findings.append(f"{variable} lists {entry}, which does not exist")
            elif names_withdrawn(path):
                findings.append(f"{variable} lists {entry}, which holds or names it")
            checked += 1

    if not lists["LIBSET_DIR"]:
        findings.append("LIBSET_DIR is empty")
    else:
        folder = pathlib.Path(lists["LIBSET_DIR"][0])
        if folder.is_dir():
            findings.extend(library_set_findings(folder))
            checked += sum(1 for path in folder.rglob("*") if path.is_file())
        else:
            findings.append(f"library set {folder} does not exist")

    netlists = sorted(path for pattern in ("*.v", "*.odb") for path in results.glob(pattern)) if results.is_dir() else []
    if not netlists:
        findings.append(f"no netlist or database in {results}")
    for path in netlists:
        if names_withdrawn(path):
            findings.append(f"{path} instantiates or names it")
    checked += len(netlists)
    return findings, checked, len(netlists)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "CONFIG", "RESULTS"),
                        help="a level, its config.mk and its results folder; default: remora_slice and remora_acc")
    parser.add_argument("--work", type=pathlib.Path,
                        default=pathlib.Path("build/own-checks/withdrawn"))
    args = parser.parse_args()

    levels = args.level or DEFAULT_LEVELS
    failed = 0
    for name, config, results in levels:
        config = ROOT / config
        results = ROOT / results
        args.work.mkdir(parents=True, exist_ok=True)
        try:
            findings, checked, netlists = check_level(name, config, results, args.work / name)
        except CheckError as error:
            findings, checked, netlists = [str(error)], 0, 0
        for finding in findings:
            print(f"{name}: {finding}")
        if findings:
            failed += 1
            print(f"FAIL withdrawn {name}: {len(findings)} findings")
        else:
            print(f"PASS withdrawn {name}: {checked} files, {netlists} of them netlists or databases, "
                  f"free of {WITHDRAWN.decode()}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
