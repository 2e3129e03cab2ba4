#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(wire|load_slew|split|rebuffer|max_|place|hold)")


def fail(message):
    sys.exit(f"hold_repairs: {message}")


def clean(name):
    return name.replace("\\", "")


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty {path}")
    buffers = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {line}")
        name, master, area, driver, loads = fields
        buffers[clean(name)] = {"master": master, "area": float(area), "driver": clean(driver),
                                "loads": [clean(load) for load in loads.split(" ") if load]}
    return buffers


def read_holds(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    holds = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"unparsed hold buffer line: {line}")
        holds[clean(fields[0])] = {"driver": f"{clean(fields[5])}={fields[6]}",
                                   "loads": [clean(load) for load in fields[7].split(" ") if load]}
    return holds


def instance(pin):
    return pin.split("=")[0].split("/")[0]


def root(name, everything):
    seen = set()
    driver = everything[name]["driver"]
    while instance(driver) in everything and instance(driver) not in seen:
        seen.add(instance(driver))
        driver = everything[instance(driver)]["driver"]
    return driver


def sinks(name, everything, seen=None):
    seen = seen if seen is not None else set()
    found = []
    for load in everything[name]["loads"]:
        inst = instance(load)
        if inst in everything and inst not in seen:
            seen.add(inst)
            found.extend(sinks(inst, everything, seen))
        elif inst not in everything:
            found.append(load)
    return found


def kind_of_sink(load):
    pin, _, master = load.partition("=")
    name = pin.split("/")[-1]
    if master == "port":
        return "output port"
    if master.startswith("fakeram"):
        return "SRAM " + re.sub(r"\[\d+\]", "", name)
    if master.startswith("ICG"):
        return "clock gate " + name
    if re.match(r"^(SDF|DFF)", master):
        return "flop " + name
    return "logic"


def kind_of_root(driver):
    pin, _, master = driver.partition("=")
    if master == "port":
        return "port " + re.sub(r"\[\d+\]", "", pin)
    if re.match(r"^(SDF|DFF)", master):
        return "flop " + re.sub(r"\[\d+\]", "[*]", pin.split("/")[0])
    return "logic " + re.sub(r"x\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="table of the earlier database")
    parser.add_argument("--after", required=True, help="table of the later database")
    parser.add_argument("--holds", required=True, help="hold_buffers.tsv of the later database")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    holds = read_holds(args.holds)
    everything = dict(after)
    everything.update(holds)

    prefix = lambda name: re.sub(r"\d+$", "", name)
    counts = collections.Counter((prefix(name), "before") for name in before)
    counts.update((prefix(name), "after") for name in after)
    print("prefix        before  after")
    for key in sorted({key for key, _ in counts}):
        print(f"{key:12s}  {counts[(key, 'before')]:6d}  {counts[(key, 'after')]:5d}")

    added = [name for name in after if name not in before and re.match(r"^(wire|load_slew|split|rebuffer|max_)", name)]
    print(f"\nadded after the clock tree: {len(added)} buffers, "
          f"{sum(after[name]['area'] for name in added):.2f} um2")
    masters = collections.Counter(after[name]["master"] for name in added)
    print("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))

    nets = collections.defaultdict(list)
    for name in added:
        nets[root(name, everything)].append(name)
    print(f"logical nets: {len(nets)}")
    groups = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter()])
    for driver, names in nets.items():
        loads = set()
        for name in names:
            loads.update(sinks(name, everything))
        key = kind_of_root(driver)
        groups[key][0] += 1
        groups[key][1] += len(names)
        groups[key][2] += sum(after[name]["area"] for name in names)
        groups[key][3].update(kind_of_sink(load) for load in loads)
    print("\nroot driver                                   nets  buffers  area um2  loads")
    for key, (count, buffers, area, loads) in sorted(groups.items(), key=lambda item: -item[1][1]):
        summary = ", ".join(f"{kind} {number}" for kind, number in loads.most_common(3))
        print(f"{key[:44]:44s}  {count:4d}  {buffers:7d}  {area:8.2f}  {summary}")


if __name__ == "__main__":
    main()
