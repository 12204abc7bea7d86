#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_clock_checks.py    Clock tree check at every corner and mode
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import TARGETS  # noqa: E402

# ======================================================================
# Corners, modes and libraries
# ======================================================================

CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
MODES = ("func", "shift", "bist")

# The kit's cell libraries as the flow lists them, each Vt in turn
CELL_LIBRARIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                  ("SIMPLE", "211120"), ("SEQ", "220123"))
VTS = ("RVT", "LVT", "SLVT")

# The macros have a typical view only, which stands in at every corner.
MACRO_LIBRARIES = {
    "oba_slice": ["fakeram_256x128.lib"],
    "oba_top": ["fakeram_256x128.lib", "fakeram7_256x32.lib", "fakeram7_2048x39.lib"],
}
SLICE_MASTER = "oba_slice"


# The kit's clock gates make their clock arcs conditional on the enables.
# Under the scan_en case analysis of shift mode the timer then drops the
# rising arc, and every register behind a gate loses its clock. The
# sequential libraries are read from a copy without these conditions.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def unconditioned_copy(path, out):
    copy = out / "liberty" / path.name
    if not copy.is_file() or copy.stat().st_mtime < path.stat().st_mtime:
        copy.parent.mkdir(parents=True, exist_ok=True)
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if line.strip() != GATE_CONDITION]
        temporary = copy.with_suffix(".partial")
        temporary.write_text("".join(kept))
        temporary.rename(copy)
    return copy


def liberty_files(corner, level, out):
    directory = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in VTS:
        for group, date in CELL_LIBRARIES:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise SystemExit(f"FAULT: no single Liberty file for {group} {vt} {corner} in {directory}")
            files.append(unconditioned_copy(found[0], out) if group == "SEQ" else found[0])
    files += [directory / name for name in MACRO_LIBRARIES[level]]
    return [str(path) for path in files]


def slice_instances(netlist):
    """Instance names of the hardened slice in the top netlist."""
    text = Path(netlist).read_text()
    names = re.findall(rf"^\s*{SLICE_MASTER}\s+(\\\S+|\S+)\s*\(", text, re.M)
    return [name[1:] if name.startswith("\\") else name for name in names]


# ======================================================================
# One corner and mode
# ======================================================================

def run_one(args, corner, mode, out):
    environment = dict(os.environ)
    environment.update({
        "CHECK_DESIGN": args.level,
        "CHECK_LIBERTY": " ".join(liberty_files(corner, args.level, out)),
        "CHECK_SPEF": str(Path(args.spef_dir) / f"{corner}.spef"),
        "CHECK_SDC": args.sdc.get(mode, str(Path(args.sdc_dir) / f"{args.level}_{mode}.sdc")),
        "CHECK_CORNER": corner,
        "CHECK_ROLE": CORNERS[corner],
        "CHECK_MODE": mode,
        "CHECK_SKEW_PS": str(TARGETS[args.level]["skew_ps"]),
    })
    netlists = [args.netlist]
    if args.level == "oba_top":
        pairs = []
        for instance in args.instances:
            pairs += [instance, str(Path(args.slice_spef_dir) / f"{corner}.spef")]
        netlists = [args.netlist, args.slice_netlist]
        environment["CHECK_BLOCK_SPEFS"] = " ".join(pairs)
        environment["CHECK_BLOCK_SKEW_PS"] = str(TARGETS["oba_slice"]["skew_ps"])
    environment["CHECK_NETLISTS"] = " ".join(netlists)

    log = out / f"{corner}_{mode}.log"
    command = shlex.split(args.tool) + [str(Path(__file__).resolve().parent / "check_clock_tree.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    return corner, mode, status, log


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the clock tree check at each corner and mode.")
    parser.add_argument("--level", required=True, choices=sorted(MACRO_LIBRARIES))
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--spef-dir", required=True, help="folder with SS.spef, FF.spef and TT.spef")
    parser.add_argument("--slice-netlist", help="routed slice netlist, for the top")
    parser.add_argument("--slice-spef-dir", help="routed slice parasitics, for the top")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of one mode in place of the level's own")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--tool", default="sta -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.sdc = dict(item.split("=", 1) for item in args.sdc)

    inputs = [args.netlist] + [str(Path(args.spef_dir) / f"{c}.spef") for c in args.corners]
    if args.level == "oba_top":
        if not args.slice_netlist or not args.slice_spef_dir:
            parser.error("the top needs --slice-netlist and --slice-spef-dir")
        inputs += [args.slice_netlist] + [str(Path(args.slice_spef_dir) / f"{c}.spef") for c in args.corners]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAULT: missing inputs {' '.join(missing)}")
        print("Clock tree checks failed: they could not run")
        return 1
    if args.level == "oba_top":
        args.instances = slice_instances(args.netlist)
        if len(args.instances) != 4:
            print(f"FAULT: {len(args.instances)} slice instances in {args.netlist}, 4 are needed")
            return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in args.corners:
        liberty_files(corner, args.level, out)
    runs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(args, *run, out), runs))

    # Summary: figures and verdict of every run
    failed = 0
    worst = {}
    print(f"Clock tree checks of {args.level}")
    for corner, mode, status, log in results:
        text = log.read_text(errors="replace")
        verdict = re.search(rf"^Clock tree check {corner} {mode}: (PASS|FAIL)", text, re.M)
        for line in text.splitlines():
            if line.startswith(("skew ", "slew ", "FAULT:")):
                print(f"{corner} {mode:5s} {line}")
            figure = re.match(r"^skew\s+(\S+)\s+(\S+)\s.*skew\s+([\d.]+) ps", line)
            if figure:
                kind = "skew over all" if figure.group(2) == "all" else "skew within a slice"
                value = float(figure.group(3))
                if value >= worst.get(kind, (-1.0,))[0]:
                    worst[kind] = (value, f"{corner} {mode} {figure.group(1)} {figure.group(2)}")
            figure = re.match(r"^slew\s.*worst ([\d.]+) ps", line)
            if figure and float(figure.group(1)) >= worst.get("clock slew", (-1.0,))[0]:
                worst["clock slew"] = (float(figure.group(1)), f"{corner} {mode}")
        if not verdict or (verdict.group(1) == "PASS") != (status == 0):
            print(f"{corner} {mode:5s} FAULT: the check did not finish (exit {status}), see {log}")
            failed += 1
        elif verdict.group(1) == "FAIL":
            failed += 1
    for kind, (value, where) in worst.items():
        print(f"worst {kind}: {value:.1f} ps ({where})")
    if failed:
        print(f"Clock tree checks failed: {failed} of {len(results)} corner and mode runs")
        return 1
    print(f"Clock tree checks passed: {len(results)} corner and mode runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
