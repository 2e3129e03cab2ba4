#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "sim"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def instance_span(text, name):
    found = re.search(r"^ *[A-Za-z]\w* +" + re.escape(name) + r" *\(", text, re.M)
    if not found:
        raise SystemExit(f"scan_damage: no instance {name}")
    return found.start(), text.index(";", found.start())


def net_text(net):
    return net + " " if net.startswith("\\") else net


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net_text(net)})", block)
    if count != 1:
        raise SystemExit(f"scan_damage: {name} has no single {pin} pin")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--netlist", required=True, nargs="+", help="the first is damaged")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=["short", "break", "stray"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cell_pins = {}
    for path in args.cells:
        cell_pins.update(netlist.read_cell_pins(path))
    modules = netlist.read_modules(args.netlist)
    module = modules[args.top]
    tracer = scan_chains.Tracer(modules, cell_pins)
    chain = tracer.trace(args.top, args.chain)
    if len(chain.flops) <= args.position + 1:
        raise SystemExit(f"scan_damage: chain {args.chain} has only {len(chain.flops)} flops in this netlist")

    # Flop names come back without their escapes
    names = {scan_chains.plain(name): name for name in module.instances}
    flop = names[chain.flops[args.position]]
    # A short chain skips the flop at the position, whose scan input then takes its own
    # output. A broken chain has that flop's scan input tied low.
    text = pathlib.Path(args.netlist[0]).read_text()
    if args.mode == "short":
        skipped_input = module.instances[flop][1]["SI"][0]
        following = names[chain.flops[args.position + 1]]
        text = set_pin(text, following, "SI", skipped_input)
        text = set_pin(text, flop, "SI", module.instances[flop][1]["QN"][0])
        print(f"scan_damage: chain {args.chain} skips {chain.flops[args.position]}, "
              f"{len(chain.flops) - 1} flops left")
    elif args.mode == "stray":
        # The chain's scan input also drives the data pin of the flop at the position
        if chain.flops[0] not in names:
            raise SystemExit(f"scan_damage: chain {args.chain} starts inside a child block")
        scan_net = module.instances[names[chain.flops[0]]][1]["SI"][0]
        text = set_pin(text, flop, "D", scan_net)
        print(f"scan_damage: scan_in[{args.chain}] also drives {chain.flops[args.position]}.D")
    else:
        text = set_pin(text, flop, "SI", "1'b0")
        print(f"scan_damage: chain {args.chain} breaks at {chain.flops[args.position]}, "
              f"position {args.position}")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
