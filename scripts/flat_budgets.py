#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

GROUPS = [
    ("spine_sreq", "``spine_sreq_*``", ["spine_sreq_*"]),
    ("spine_prd", "``spine_prd_*``", ["spine_prd_*"]),
    ("spine_ctl", "``spine_ctl_*``", ["spine_ctl_*"]),
    ("rst_n_slice_id", "``rst_n``, ``slice_id``", ["rst_n", "slice_id"]),
    ("spine_preq", "``spine_preq_*``", ["spine_preq_*"]),
    ("spine_srd", "``spine_srd_*``", ["spine_srd_*"]),
    ("spine_sts", "``spine_sts_*``", ["spine_sts_*"]),
    ("lane_in", "lane inputs", ["lane_st_valid", "lane_st_data", "lane_ld_credit"]),
    ("lane_out", "lane outputs", ["lane_st_req_*", "lane_st_ready", "lane_ld_valid", "lane_ld_index",
                                  "lane_ld_data", "lane_flush"]),
    ("scan", "scan ports", ["scan_in", "scan_out", "scan_en"]),
    ("clock", "``clk``", ["clk"]),
]
CORNERS = ("SS", "FF")


def fail(message):
    sys.exit(f"FAIL budgets: {message}")


def group_of(port):
    for key, _, patterns in GROUPS:
        if any(fnmatch(port, pattern) for pattern in patterns):
            return key
    fail(f"port {port} is in no group")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if set(columns) - set(row) or None in row.values():
            fail(f"{path}:{number}: unparsed line")
    return rows


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def clock_means(summary):
    """{slice: (early, mid, late)} from a summary that states all three, else {}"""
    found = {}
    for name, value in re.findall(r"^clock_mean_(\w+)_ps (\S+)$", summary.read_text(), re.M):
        for kind in ("early", "late"):
            if name.startswith(kind + "_"):
                found.setdefault(name[len(kind) + 1:], {})[kind] = number(value, str(summary))
                break
        else:
            found.setdefault(name, {})["mid"] = number(value, str(summary))
    return {level: (v["early"], v["mid"], v["late"]) for level, v in found.items()
            if {"early", "mid", "late"} <= set(v)}


def load(folder):
    """{bus: {corner: {setup, hold, setup_slice, hold_slice, share_max, share_min, sram,
    share_max_mid, share_min_mid}}}; the _mid shares count from the midpoint of the early
    and late mean, as release 1.0's records did, where the summary gives both means."""
    ports = {}
    for corner in CORNERS:
        summary = folder / f"func_{corner}" / "summary.txt"
        if not summary.is_file():
            fail(f"{summary} is missing")
        if "clocks propagated" not in summary.read_text():
            fail(f"{summary} was not timed with propagated clocks")
        means = clock_means(summary)
        slacks = read_tsv(folder / f"func_{corner}" / "port_slacks.tsv",
                          ["slice", "port", "direction", "setup_ps", "hold_ps", "share_max_ps", "share_min_ps"])
        paths = read_tsv(folder / f"func_{corner}" / "port_paths.tsv",
                         ["port", "setup_sram", "hold_sram"])
        sram = {row["port"]: (row["setup_sram"] == "1", row["hold_sram"] == "1") for row in paths}
        for row in slacks:
            bus = re.sub(r"\[\d+\]$", "", row["port"])
            entry = ports.setdefault(bus, {"direction": row["direction"]}).setdefault(
                corner, {"setup": None, "hold": None, "setup_slice": "", "hold_slice": "",
                         "share_max": None, "share_min": None, "sram": sram.get(bus, (False, False)),
                         "share_max_mid": None, "share_min_mid": None})
            where = f"{folder}/func_{corner} {row['slice']}/{row['port']}"
            for side in ("setup", "hold"):
                value = number(row[f"{side}_ps"], where)
                if value is not None and (entry[side] is None or value < entry[side]):
                    entry[side] = value
                    entry[f"{side}_slice"] = row["slice"].replace("u_slice", "")
            early, mid, late = means.get(row["slice"], (None, None, None))
            share = number(row["share_max_ps"], where)
            if share is not None:
                entry["share_max"] = share if entry["share_max"] is None else max(entry["share_max"], share)
                if mid is not None:
                    share += (late - mid) if row["direction"] == "input" else (mid - late)
                    entry["share_max_mid"] = share if entry["share_max_mid"] is None else max(entry["share_max_mid"], share)
            share = number(row["share_min_ps"], where)
            if share is not None:
                entry["share_min"] = share if entry["share_min"] is None else min(entry["share_min"], share)
                if mid is not None:
                    share -= mid - early
                    entry["share_min_mid"] = share if entry["share_min_mid"] is None else min(entry["share_min_mid"], share)
    return ports


def budgets(sdc):
    """[(patterns, direction, late)] as the slice's mission SDC sets its -max delays"""
    text = sdc.read_text() if sdc.is_file() else fail(f"{sdc} is missing")
    named = {name: ports.split() for name, ports in
             re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    found = []
    for kind, late, target in re.findall(
            r"^set_(input|output)_delay \{\*\}\$outside -max (\d+) (.*)$", text, re.M):
        if target.startswith("$"):
            patterns = named.get(target[1:]) or fail(f"{sdc}: {target} is not set")
        else:
            match = re.fullmatch(r"\[get_ports \{?([^}\]]*)\}?\]", target.strip())
            patterns = match.group(1).split() if match else fail(f"{sdc}: unparsed ports {target}")
        found.append(([pattern.replace("*", "") + "*" if pattern.endswith("*") else pattern
                       for pattern in patterns], "input" if kind == "input" else "output", float(late)))
    for rest in re.findall(r"^set_(?:input|output)_delay \{\*\}\$outside -min (.*)$", text, re.M):
        if not (rest.startswith("0 ") or rest.startswith("[expr {0 - $early}] ")):
            fail(f"{sdc}: early budget in '{rest}' is not 0 ps")
    if not found:
        fail(f"{sdc}: no budgets")
    return found


def budget_of(table, bus, direction):
    if bus in ("clk", "scan_en"):
        return None
    for patterns, kind, late in table:
        if kind == direction and any(fnmatch(bus, pattern) or bus == pattern for pattern in patterns):
            return late
    fail(f"port {bus} has no budget in the SDC")


def show(value, mark=""):
    return "no path" if value is None else f"{value:.1f}{mark}"


def pair(entry, side):
    figures = []
    for corner in CORNERS:
        facts = entry.get(corner, {})
        sram = facts.get("sram", (False, False))[0 if side == "setup" else 1]
        figures.append(show(facts.get(side), " *" if sram else ""))
    return " / ".join(figures)


def worst(ports, group, corner, side):
    values = [entry[corner][side] for bus, entry in ports.items()
              if group_of(bus) == group and entry.get(corner, {}).get(side) is not None]
    return min(values) if values else None


def shares(ports, group, suffix=""):
    late = [entry["SS"]["share_max" + suffix] for bus, entry in ports.items()
            if group_of(bus) == group and entry["SS"]["share_max" + suffix] is not None]
    early = [entry["FF"]["share_min" + suffix] for bus, entry in ports.items()
             if group_of(bus) == group and entry["FF"]["share_min" + suffix] is not None]
    return (max(late) if late else None, min(early) if early else None)


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, type=Path)
parser.add_argument("--release", type=Path, help="flat timing of the last release, for the shares")
parser.add_argument("--after", type=Path)
parser.add_argument("--sdc", type=Path, default=Path("constraints/vlsu_slice_func.sdc"))
parser.add_argument("--rst", type=Path)
arguments = parser.parse_args()
runs = [("before", load(arguments.before))]
if arguments.after:
    runs.append(("after", load(arguments.after)))
shares_runs = [("release 1.0", load(arguments.release))] if arguments.release else []
if arguments.after:
    shares_runs.append(("this build", runs[-1][1]))
table = budgets(arguments.sdc)

# GROUPS
for label, ports in runs:
    print(f"{label}: group, worst setup SS / FF, worst hold SS / FF (ps), top's late share at SS, "
          "top's early share at FF (ps)")
    for key, title, _ in GROUPS:
        setup = " / ".join(show(worst(ports, key, corner, "setup")) for corner in CORNERS)
        hold = " / ".join(show(worst(ports, key, corner, "hold")) for corner in CORNERS)
        late, early = shares(ports, key)
        late_mid, early_mid = shares(ports, key, "_mid")
        print(f"  {key:16s} setup {setup:20s} hold {hold:20s} late {show(late):8s} early {show(early):8s}"
              f" from the midpoint: late {show(late_mid):8s} early {show(early_mid)}")
    negative = [f"{bus} {corner} {side}" for bus, entry in ports.items() for corner in CORNERS
                for side in ("setup", "hold")
                if entry.get(corner, {}).get(side) is not None and entry[corner][side] < 0]
    print(f"{label}: {len(negative)} negative port slacks" + (f": {', '.join(negative[:8])}" if negative else ""))

# PER-PORT TABLE
if arguments.rst:
    marked = sum(facts.get("sram", (False, False))[index] for _, ports in runs for entry in ports.values()
                 for corner, facts in entry.items() if corner in CORNERS for index in (0, 1))
    lines = [
        "..",
        "   Generated by scripts/flat_budgets.py from flat timing of both levels",
        "   (make flat-timing); do not edit.",
        "",
        "Per-port slack of the slice in flat timing",
        "==========================================",
        "",
        "Worst slack of each port of ``vlsu_slice`` over its bits and all eight placements, in",
        "the mode ``func`` at SS and FF (ps), with the slice number of the worst setup placement.",
        "The columns before are the flat timing that the rebudget was decided on, kept in",
        "runs/budget_before; the columns after are the build under the frozen budgets. A figure",
        "marked * comes from a path that starts or ends at an SRAM pin, whose timing rests on",
        "the SRAM's typical-only model" + ("; no port's worst path does." if not marked else
                                            f"; {marked} figures are marked."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - direction",
    ]
    for label, _ in runs:
        lines += [f"     - setup SS / FF, {label}", f"     - hold SS / FF, {label}", f"     - worst slice, {label}"]
    buses = sorted(runs[0][1], key=lambda bus: ([key for key, _, _ in GROUPS].index(group_of(bus)), bus))
    for bus in buses:
        lines += [f"   * - ``{bus}``", f"     - {runs[0][1][bus]['direction']}"]
        for _, ports in runs:
            entry = ports.get(bus, {})
            lines += [f"     - {pair(entry, 'setup')}", f"     - {pair(entry, 'hold')}",
                      f"     - {entry.get('SS', {}).get('setup_slice', '') or '-'}"]
    if shares_runs:
        lines += [
            "",
            "Top's share of each port",
            "------------------------",
            "",
            "The time outside the slice on each port, as its budget counts it from the slice's",
            "mean clock arrival: the latest arrival at SS and, for an input, the earliest at FF,",
            "over its bits and all eight placements (ps). The late share counts from the mean late",
            "arrival at the slice's registers and the early share from the mean early arrival,",
            "since the timer applies a budget at its reference register's late arrival in a setup",
            "check and at its early arrival in a hold check. The budget is the slice's mission",
            "constraint, late / early. An input is within its budget when its late share is at",
            "most the late budget and its early share at least the early one.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - port",
            "     - direction",
            "     - budget, late / early",
        ]
        lines += [f"     - share at SS / FF, {label}" for label, _ in shares_runs]
        over = []
        for bus in buses:
            direction = runs[0][1][bus]["direction"]
            late_budget = budget_of(table, bus, direction)
            lines += [f"   * - ``{bus}``", f"     - {direction}",
                      "     - -" if late_budget is None else f"     - {late_budget:.0f} / 0"]
            for label, ports in shares_runs:
                entry = ports.get(bus, {})
                late = entry.get("SS", {}).get("share_max")
                early = entry.get("FF", {}).get("share_min")
                lines.append(f"     - {show(late)} / {'-' if direction == 'output' else show(early)}")
                if late_budget is not None and ((late is not None and late > late_budget)
                                                or (direction == "input" and early is not None and early < 0)):
                    over.append(f"{bus} ({label})")
        print(f"shares outside their budgets: {len(over)}" + (f": {', '.join(over)}" if over else ""))
    arguments.rst.write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.rst}: {len(buses)} ports")
