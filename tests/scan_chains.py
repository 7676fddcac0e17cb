#!/usr/bin/env python3
"""Scan chains of a flat ccp netlist, traced from each scan_in to its scan_out.

Writes the length and inversion of every chain as a Verilog include for the
scan shift testbench. Fails when a chain forks, loops or ends early, or when
its length differs from what the stitch step reported.
"""

import argparse
import collections
import pathlib
import re
import sys

CHAINS = 17

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
STITCH = re.compile(r"scan chains: (\d+), (\d+) flops, lengths ([\d ]+)")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def read_netlist(path):
    """Loads of every net, the QN net of every scan flop, and assign aliases."""
    text = path.read_text()
    loads = collections.defaultdict(list)
    scan_outputs = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((cell, pin, instance, pins))
        if cell.startswith("SDFH"):
            scan_outputs[instance] = pins.get("QN")
    aliases = collections.defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[right].append(left)
    return loads, scan_outputs, aliases


def next_stages(net, inverted, loads, aliases, port):
    """Follows buffers and inverters from a net to SI pins and to the port."""
    found = []
    todo = [(net, inverted)]
    seen = set()
    while todo:
        current, inverted = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append((None, inverted))
        for alias in aliases.get(current, []):
            todo.append((alias, inverted))
        for cell, pin, instance, pins in loads.get(current, []):
            if pin == "SI" and cell.startswith("SDFH"):
                found.append((instance, inverted))
            elif pin == "A" and re.match(r"(BUF|HB)", cell):
                todo.append((pins.get("Y"), inverted))
            elif pin == "A" and re.match(r"(INV|CKINV)", cell):
                todo.append((pins.get("Y"), not inverted))
    return found


def trace(chain, loads, scan_outputs, aliases):
    """Returns the flops of one chain in shift order and the chain's inversion."""
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    while True:
        found = next_stages(net, inverted, loads, aliases, port)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if len(found) != 1:
            raise ValueError(f"chain {chain}: {len(found)} next stages after {where}")
        instance, inverted = found[0]
        if instance is None:
            return flops, inverted
        if len(flops) > len(scan_outputs):
            raise ValueError(f"chain {chain}: loops after {where}")
        flops.append(instance)
        net = scan_outputs[instance]
        if net is None:
            raise ValueError(f"chain {chain}: {instance} has no QN net")
        inverted = not inverted


def stitch_report(logs):
    """Chain lengths from the last stitch report line found in the logs."""
    lengths = None
    for log in logs:
        if not log.exists():
            continue
        for line in log.read_text(errors="replace").splitlines():
            match = STITCH.search(line)
            if match:
                lengths = [int(word) for word in match.group(3).split()]
                if len(lengths) != int(match.group(1)) or sum(lengths) != int(match.group(2)):
                    raise ValueError(f"stitch report does not add up: {line.strip()}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("include", type=pathlib.Path, help="Verilog include to write")
    parser.add_argument("--stitch-log", type=pathlib.Path, nargs="+", required=True,
                        help="logs of the placement steps that hold the stitch report")
    args = parser.parse_args()

    loads, scan_outputs, aliases = read_netlist(args.netlist)
    expected = stitch_report(args.stitch_log)
    if expected is None:
        sys.exit("scan chains: no stitch report in " + " ".join(map(str, args.stitch_log)))
    if len(expected) != CHAINS:
        sys.exit(f"scan chains: the stitch report has {len(expected)} chains, not {CHAINS}")

    errors = []
    lengths = []
    inversions = []
    on_chains = 0
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(chain, loads, scan_outputs, aliases)
        except ValueError as error:
            errors.append(str(error))
            lengths.append(0)
            inversions.append(False)
            continue
        lengths.append(len(flops))
        inversions.append(inverted)
        on_chains += len(flops)
        if len(flops) != expected[chain]:
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {expected[chain]} stitched")
        print(f"chain {chain:2}: {len(flops):5} flops, {'inverting' if inverted else 'not inverting'}")
    if on_chains != len(scan_outputs) and not errors:
        errors.append(f"{len(scan_outputs) - on_chains} of {len(scan_outputs)} scan flops are on no chain")

    args.include.parent.mkdir(parents=True, exist_ok=True)
    with open(args.include, "w") as include:
        include.write(f"// Generated by tests/scan_chains.py from {args.netlist.name}\n")
        include.write(f"localparam int CHAINS = {CHAINS};\n")
        include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(i)) for i in inversions) + "};\n")

    for error in errors:
        print("error: " + error)
    print(f"scan chains: {on_chains} of {len(scan_outputs)} scan flops on {CHAINS} chains, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
