#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
REPORTS = ("log.txt", "summary.txt", "setup_ends.txt", "hold_ends.txt", "setup_paths.txt", "hold_paths.txt")
SLICES = " ".join(f"u_slice{index}" for index in range(8))


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return 0 if passed else 1


parser = argparse.ArgumentParser()
parser.add_argument("flat", help="the output folder of make flat-timing")
parser.add_argument("out")
parser.add_argument("--inputs", nargs="+", required=True, help="the netlists and SPEFs that the runs timed")
args = parser.parse_args()
flat, out = Path(args.flat), Path(args.out)

# Each run is copied whole once its reports are found complete, of this build and of all
# eight slices.
failed = 0
missing_inputs = [name for name in args.inputs if not Path(name).is_file()]
if missing_inputs:
    failed |= verdict("flat timing", False, f"input {missing_inputs[0]} is missing")
for run in RUNS:
    source = flat / run
    mode, corner = run.split("_")
    name = f"flat timing {mode} {corner}"
    absent = [report for report in REPORTS if not (source / report).is_file()]
    if absent:
        failed |= verdict(name, False, f"{source} has no {', '.join(absent)}; run make flat-timing")
        continue
    log = (source / "log.txt").read_text(errors="replace")
    summary = dict(line.split(None, 1) for line in (source / "summary.txt").read_text().splitlines() if line.strip())
    lines = [line for line in log.splitlines() if line.strip()]
    result = lines[-1] if lines else ""
    stale = [name for name in args.inputs if Path(name).is_file() and Path(name).stat().st_mtime > (source / "summary.txt").stat().st_mtime]
    problems = []
    if not re.search(rf"^linked vlsu: \d+ instances, slices {SLICES}$", log, flags=re.M):
        problems.append("the log names no link of all eight slices")
    if not result.startswith("FLAT TIMING"):
        problems.append("the log ends before its verdict")
    elif result != "FLAT TIMING PASSED":
        problems.append(result)
    if summary.get("corner") != corner or summary.get("mode") != mode or summary.get("clocks") != "propagated":
        problems.append(f"the summary is of {summary.get('mode')} {summary.get('corner')} with {summary.get('clocks')} clocks")
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if not re.fullmatch(r"-?\d+\.\d", summary.get(key, "")):
            problems.append(f"the summary has no {key}")
    if stale:
        problems.append(f"older than {stale[0]}")
    if problems:
        failed |= verdict(name, False, "; ".join(problems))
        continue
    target = out / run
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    copied = sum(1 for path in target.iterdir() if path.is_file())
    failed |= verdict(
        name,
        True,
        f"setup {float(summary['setup_wns_ps']):+.1f} ps, hold {float(summary['hold_wns_ps']):+.1f} ps, "
        f"eight slices linked, {copied} files copied",
    )
sys.exit(failed)
