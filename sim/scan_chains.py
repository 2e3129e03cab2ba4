#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import netlist

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


def plain(name):
    return name.replace("\\", "")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.out = None
        self.problems = []


# NETS
# Nets joined by assign statements are one net, as a simulator sees them.
class Connectivity:
    def __init__(self, module, modules, cell_pins):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.find(left)] = self.find(right)

        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.out_ports = collections.defaultdict(list)
        for bit, direction in module.ports.items():
            if direction == "input":
                self.drivers[self.find(bit)].append(f"input {bit}")
            else:
                self.out_ports[self.find(bit)].append(bit)

        for name, (master, pins) in module.instances.items():
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    if pin not in child.widths or len(child.widths[pin]) != len(bits):
                        raise ValueError(f"{module.name}: {name}.{pin} does not match {master}")
                    for child_bit, bit in zip(child.widths[pin], bits):
                        self.connect(name, child_bit, bit, child.ports[child_bit])
            elif master in cell_pins:
                for pin, bits in pins.items():
                    if pin not in cell_pins[master]:
                        raise ValueError(f"{module.name}: {name}.{pin} does not match {master}")
                    for offset, bit in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                        self.connect(name, pin_bit, bit, cell_pins[master][pin])
            else:
                raise ValueError(f"{module.name}: no model for {master} ({name})")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def connect(self, instance, pin, bit, direction):
        if bit.startswith("1'b"):
            return
        if direction == "output":
            self.drivers[self.find(bit)].append(f"{plain(instance)}.{pin}")
        else:
            self.loads[self.find(bit)].append((instance, pin))

    def pin_net(self, instance, pin):
        master, pins = self.module.instances[instance]
        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if found:
            bits = pins.get(found.group(1), [])
            width = len(bits)
            index = width - 1 - int(found.group(2))
            return self.find(bits[index]) if 0 <= index < width else None
        bits = pins.get(pin, [])
        return self.find(bits[0]) if bits else None

    # Where a net's value can go on the scan path: through buffers and inverters to scan
    # inputs of flops, of child blocks, or to scan output ports.
    def reach(self, net, inversions=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        ends = [("port", port, inversions) for port in self.out_ports[net] if SCAN_OUT.match(port)]
        for instance, pin in self.loads[net]:
            master = self.module.instances[instance][0]
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                output = self.pin_net(instance, "Y")
                if output is not None:
                    flip = 1 if INVERTER.match(master) else 0
                    ends.extend(self.reach(output, inversions + flip, seen))
            elif SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", instance, inversions))
            elif SCAN_IN.match(pin) and not master.startswith(("SDF", "ICG")):
                ends.append(("child", (instance, pin), inversions))
        return ends


    # Loads that a scan input's net reaches, through buffers and inverters, other than a
    # chain's first scan data pin, a child block's scan input or a scan output port. The
    # mission SDC gives the scan inputs a false path on the ground that they have none.
    def strays(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [port for port in self.out_ports[net] if not SCAN_OUT.match(port)]
        for instance, pin in self.loads[net]:
            master = self.module.instances[instance][0]
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                output = self.pin_net(instance, "Y")
                if output is not None:
                    found.extend(self.strays(output, seen))
            elif SCAN_FLOP.match(master) and pin == "SI":
                continue
            elif SCAN_IN.match(pin) and not master.startswith(("SDF", "ICG")):
                continue
            else:
                found.append(f"{plain(instance)}.{pin}")
        return found


# TRACE
class Tracer:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.nets = {}
        self.traced = {}

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = Connectivity(self.modules[name], self.modules, self.cell_pins)
        return self.nets[name]

    def trace(self, name, index):
        key = (name, index)
        if key in self.traced:
            return self.traced[key]
        nets = self.connectivity(name)
        chain = Chain(index)
        net = nets.find(f"scan_in[{index}]")
        visited = set()
        where = f"scan_in[{index}]"
        strays = nets.strays(net) if net is not None else []
        if strays:
            chain.problems.append(f"scan_in[{index}] also reaches {', '.join(strays[:3])}"
                                  + (f" and {len(strays) - 3} more" if len(strays) > 3 else "")
                                  + ", off the scan path")
        while True:
            if len(nets.drivers[net]) != 1:
                chain.problems.append(f"the net after {where} has {len(nets.drivers[net])} drivers: "
                                      + ", ".join(nets.drivers[net]))
                break
            ends = nets.reach(net)
            if len(ends) != 1:
                if ends:
                    places = ", ".join(plain(str(end[1] if end[0] != "child" else "/".join(end[1])))
                                       for end in ends)
                    chain.problems.append(f"forks after {where} to {places}")
                    for kind, target, _ in ends:
                        shared = nets.find(target) if kind == "port" else None
                        if shared is not None and len(nets.drivers[shared]) > 1:
                            chain.problems.append(f"{target} has {len(nets.drivers[shared])} drivers: "
                                                  + ", ".join(nets.drivers[shared]))
                else:
                    chain.problems.append(f"breaks after {where}: no scan input or scan output follows")
                break
            kind, target, inversions = ends[0]
            chain.inversions += inversions
            if kind == "port":
                chain.out = int(SCAN_OUT.match(target).group(1))
                break
            if kind == "flop":
                if target in visited:
                    chain.problems.append(f"loops back to {plain(target)}")
                    break
                visited.add(target)
                chain.flops.append(plain(target))
                chain.inversions += 1
                net = nets.pin_net(target, "QN")
                where = plain(target)
                if net is None:
                    chain.problems.append(f"breaks at {where}: QN is not connected")
                    break
                continue
            instance, pin = target
            master = nets.module.instances[instance][0]
            inner = self.trace(master, int(SCAN_IN.match(pin).group(1)))
            chain.flops.extend(f"{plain(instance)}/{flop}" for flop in inner.flops)
            chain.inversions += inner.inversions
            chain.problems.extend(f"in {plain(instance)}: {problem}" for problem in inner.problems)
            if inner.problems or inner.out is None:
                break
            net = nets.pin_net(instance, f"scan_out[{inner.out}]")
            where = f"{plain(instance)}/scan_out[{inner.out}]"
            if net is None:
                chain.problems.append(f"{where} is not connected")
                break
        if chain.out is not None and chain.out != index:
            chain.problems.append(f"ends at scan_out[{chain.out}], not scan_out[{index}]")
        self.traced[key] = chain
        return chain


# STITCH RECORDS
def read_slice_record(path):
    chains = collections.defaultdict(list)
    with open(path) as record:
        for line in record:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            chains[int(fields[0])].append(plain(fields[2]))
    return dict(chains)


def read_top_record(path):
    chains = {}
    with open(path) as record:
        for line in record:
            found = re.match(r"^chain (\d+) flops (\d+) first (\S+) last (\S+)$", line.strip())
            if not found:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            chains[int(found.group(1))] = (int(found.group(2)), plain(found.group(3)), plain(found.group(4)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice-record", required=True, help="the slice's stitch order")
    parser.add_argument("--top-record", help="the top's chain report")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--expect", required=True, help="lengths and parities for the bench")
    args = parser.parse_args()

    cell_pins = {}
    for path in args.cells:
        cell_pins.update(netlist.read_cell_pins(path))
    modules = netlist.read_modules(args.netlist)
    tracer = Tracer(modules, cell_pins)
    top = modules[args.top]
    indices = sorted(int(SCAN_IN.match(bit).group(1)) for bit in top.ports if SCAN_IN.match(bit))

    # Stated chains: the slice's six per slice block, then the top's own
    slice_record = read_slice_record(args.slice_record)
    stated = {}
    if args.top_record:
        top_record = read_top_record(args.top_record)
        slices = len(slice_record)
        for index in indices:
            if index in top_record:
                stated[index] = (top_record[index][0], None, top_record[index][1:])
            elif index < 8 * slices:
                stated[index] = (len(slice_record[index % slices]), None, None)
    else:
        for index, flops in slice_record.items():
            stated[index] = (len(flops), flops, None)

    failures = 0
    with open(args.table, "w") as table, open(args.expect, "w") as expect:
        if sorted(stated) != indices:
            print(f"FAIL chains: the netlist has {len(indices)} scan inputs, the record states "
                  f"{len(stated)} chains", file=table)
            failures += 1
        for index in indices:
            chain = tracer.trace(args.top, index)
            length, order, ends = stated.get(index, (None, None, None))
            problems = list(chain.problems)
            if length is None:
                problems.append("no stated length")
            elif not problems and len(chain.flops) != length:
                problems.append(f"{len(chain.flops)} flops, {length} stated")
            if order is not None and not problems and chain.flops != order:
                first = next(i for i, (a, b) in enumerate(zip(chain.flops, order)) if a != b)
                problems.append(f"flop {first} is {chain.flops[first]}, {order[first]} stated")
            if ends is not None and not problems and (chain.flops[0], chain.flops[-1]) != ends:
                problems.append(f"runs from {chain.flops[0]} to {chain.flops[-1]}, "
                                f"stated {ends[0]} to {ends[1]}")

            # The bench expects the stated length, each flop inverting, and the inverters that
            # the trace found between the flops where it is whole
            expected = length if length is not None else len(chain.flops)
            inverters = chain.inversions - len(chain.flops) if not chain.problems else 0
            parity = (expected + inverters) % 2
            print(f"{expected * 2 + parity:05x}", file=expect)
            if problems:
                failures += 1
                for problem in problems:
                    print(f"FAIL chain {index}: {problem}", file=table)
            else:
                print(f"chain {index}: {len(chain.flops)} flops, {chain.inversions} inversions, "
                      f"scan_in[{index}] to scan_out[{chain.out}]", file=table)
    with open(args.table) as table:
        sys.stdout.write(table.read())
    if failures:
        print(f"TRACE FAIL: {failures} of {len(indices)} chains")
        return 1
    print(f"TRACE PASS: {len(indices)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
