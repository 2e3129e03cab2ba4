#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = (("vlsu_slice", "slice"), ("vlsu", "top"))


def fail(message):
    sys.exit(f"FAIL release figures: {message}")


def read_json(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {key}")
    return float(value)


def hold_buffers(path):
    """{(level, cause): (count, area)} from a hold-trace summary"""
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("build "):
            continue
        match = re.fullmatch(r"(slice|top) ([A-Za-z0-9 ,]+?): (\d+)(?: buffers| in \d+ chains)?,? ([\d.]+) um2.*", line)
        if not match:
            match = re.fullmatch(r"(slice|top) ([A-Za-z0-9 ,]+?): (\d+) hops, (?:\d+) buffers, ([\d.]+) um2", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        found[(match.group(1), match.group(2))] = (int(match.group(3)), float(match.group(4)))
    for key in (("slice", "hold buffers"), ("top", "hold buffers")):
        if key not in found:
            fail(f"{path} gives no {key[0]} {key[1]}")
    return found


def flat_figures(folder):
    """{name: value} from the func summaries of a flat timing run"""
    found = {}
    for corner in ("SS", "FF"):
        path = folder / f"func_{corner}" / "summary.txt"
        if not path.is_file():
            fail(f"{path} is missing")
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"-?[\d.]+", words[1]):
                found[f"{words[0]}_{corner}"] = float(words[1])
    return found


def lane_slack(folder, corner, column):
    path = folder / f"func_{corner}" / "port_slacks.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed line")
        if re.fullmatch(r"lane_(st_valid|st_data\[\d+\]|ld_credit)", fields[1]) and fields[column] != "none":
            values.append(float(fields[column]))
    if not values:
        fail(f"{path} has no lane input")
    return min(values)


def gather(build, trace):
    rows = {}
    for design, level in LEVELS:
        path = build / "signoff" / design / "report.json"
        report = read_json(path)
        if report.get("verdict") not in ("PASS", "FAIL", "OPEN"):
            fail(f"{path} has no verdict")
        rows[(level, "verdict")] = report["verdict"]
        for key in ("cell_area_um2", "power_mw", "clock_power_mw", "leakage_power_mw", "setup_slack_func_SS_ns",
                    "setup_slack_func_FF_ns", "hold_slack_ns", "hold_slack_func_SS_ns", "hold_slack_func_FF_ns",
                    "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "placed_cells", "registers"):
            rows[(level, key)] = figure(report, key, path)
    rows["holds"] = hold_buffers(trace)
    rows["flat"] = flat_figures(build / "own" / "flat")
    rows["lane_setup_SS"] = lane_slack(build / "own" / "flat", "SS", 3)
    rows["lane_hold_FF"] = lane_slack(build / "own" / "flat", "FF", 4)
    return rows


def ps(value):
    return f"{value * 1000:.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--before", type=Path, help="build of the earlier release")
parser.add_argument("--before-trace", type=Path, help="its hold-trace summary")
parser.add_argument("--before-rst", type=Path,
                    help="an earlier table of this script, whose first column is taken as the earlier release "
                         "where its build is no longer at hand")
parser.add_argument("--after", required=True, type=Path)
parser.add_argument("--after-trace", required=True, type=Path)
parser.add_argument("--labels", default="1.0,1.1")
parser.add_argument("--rst", required=True, type=Path)
arguments = parser.parse_args()
after = gather(arguments.after, arguments.after_trace)
if arguments.before_rst:
    if arguments.before or arguments.before_trace:
        fail("give --before-rst or --before with --before-trace, not both")
    # The earlier column is read from the table; the rows are built from the later build.
    before = None
    earlier = {}
    if not arguments.before_rst.is_file():
        fail(f"{arguments.before_rst} is missing")
    cells = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)$", arguments.before_rst.read_text(), re.M)
    if not cells:
        fail(f"{arguments.before_rst} holds no table of this script")
    for name, first, _ in cells:
        earlier[name] = first
    if "figure" not in earlier:
        fail(f"{arguments.before_rst} has no header row")
    before = after
else:
    if not (arguments.before and arguments.before_trace):
        fail("give --before with --before-trace, or --before-rst")
    before = gather(arguments.before, arguments.before_trace)
    earlier = None
labels = arguments.labels.split(",")

lines = [
    "..",
    "   Generated by scripts/release_figures.py from the sign-off reports, the hold-buffer",
    "   trace (make hold-trace) and the flat timing of both builds; do not edit.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - figure",
    f"     - {labels[0]}",
    f"     - {labels[1]}",
]


def row(name, first, second):
    if earlier is not None:
        first = earlier.get(name, "-")
    lines.extend([f"   * - {name}", f"     - {first}", f"     - {second}"])


for _, level in LEVELS:
    count = lambda rows, key: "{} ({:.2f} um2)".format(*rows["holds"].get((level, key), (0, 0.0))) \
        if (level, key) in rows["holds"] else "-"
    row(f"{level}: sign-off verdict", f"SIGNOFF {before[(level, 'verdict')]}", f"SIGNOFF {after[(level, 'verdict')]}")
    row(f"{level}: hold buffers", count(before, "hold buffers"), count(after, "hold buffers"))
    causes = {key[1] for key in list(before["holds"]) + list(after["holds"])
              if key[0] == level and key[1] != "hold buffers"}
    if earlier is not None:
        causes |= {name[len(f"{level}: of them "):] for name in earlier if name.startswith(f"{level}: of them ")}
    for cause in sorted(causes):
        row(f"{level}: of them {cause}", count(before, cause), count(after, cause))
    for key, title, show in (
            ("cell_area_um2", "cell area (um2)", lambda value: f"{value:,.1f}"),
            ("placed_cells", "placed cells", lambda value: f"{value:,.0f}"),
            ("power_mw", "power at SS, sustained workload (mW)", lambda value: f"{value:.2f}"),
            ("clock_power_mw", "of it clock (mW)", lambda value: f"{value:.2f}"),
            ("leakage_power_mw", "of it leakage (mW)", lambda value: f"{value:.2f}"),
            ("setup_slack_func_SS_ns", "setup WNS at SS (ps)", ps),
            ("setup_slack_func_FF_ns", "setup WNS at FF (ps)", ps),
            ("hold_slack_func_SS_ns", "hold WNS at SS (ps)", ps),
            ("hold_slack_func_FF_ns", "hold WNS at FF (ps)", ps),
            ("clock_latency_ns", "clock latency at SS (ps)", ps),
            ("clock_skew_ns", "clock skew (ps)", ps),
            ("clock_slew_ps", "clock slew (ps)", lambda value: f"{value:.1f}")):
        row(f"{level}: {title}", show(before[(level, key)]), show(after[(level, key)]))

for corner in ("SS", "FF"):
    row(f"flat: mean clock at the top's registers, {corner} (ps)",
        f"{before['flat'][f'clock_mean_top_ps_{corner}']:.1f}", f"{after['flat'][f'clock_mean_top_ps_{corner}']:.1f}")
    slices = lambda rows: [value for key, value in rows["flat"].items()
                           if re.fullmatch(rf"clock_mean_u_slice\d_ps_{corner}", key)]
    if len(slices(before)) != 8 or len(slices(after)) != 8:
        fail(f"the flat summaries do not give eight slices' clock at {corner}")
    row(f"flat: mean clock at the slices' registers, {corner}, min to max (ps)",
        f"{min(slices(before)):.1f} to {max(slices(before)):.1f}", f"{min(slices(after)):.1f} to {max(slices(after)):.1f}")
row("flat: lane inputs, worst setup at SS (ps)", f"{before['lane_setup_SS']:.1f}", f"{after['lane_setup_SS']:.1f}")
row("flat: lane inputs, worst hold at FF (ps)", f"{before['lane_hold_FF']:.1f}", f"{after['lane_hold_FF']:.1f}")
arguments.rst.write_text("\n".join(lines) + "\n")
print(f"wrote {arguments.rst}: {(len(lines) - 10) // 3} figures")
