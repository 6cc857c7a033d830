#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def chain_lengths(path):
    lengths = {}
    for line in open(path):
        match = CHAIN.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
        elif line.strip():
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise ValueError(f"chains in {path} are not numbered from 0 without gaps")
    return lengths


# Follows a chain from its scan_in port through buffers and inverters to the flop at the given depth, and returns
# the netlist text with that flop's SI tied low. Hold repair puts up to a dozen inverters between two flops, and
# a chain may pass a clock inverter (CKINVDC) that drives a flop's functional loads.
def break_chain(text, chain, depth):
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins, match))
    net = f"scan_in[{chain}]"
    flops = 0
    while True:
        front = [net]
        flop = None
        for _ in range(32):
            found = [load for current in front for load in loads.get(current, []) if load[2] == "SI"]
            if found:
                flop = found[0]
                break
            front = [load[3]["Y"] for current in front for load in loads.get(current, [])
                     if load[0].startswith(("BUF", "HB", "INV", "CKINV")) and load[2] == "A"]
        if flop is None:
            break
        master, name, pin, pins, match = flop
        flops += 1
        if flops == depth:
            start, end = match.span(3)
            body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
            return text[:start] + body + text[end:], name
        net = pins["QN"]
    raise ValueError(f"chain {chain} ends after {flops} flops, before depth {depth}")


def main():
    parser = argparse.ArgumentParser(description="file list for the scan shift simulation of a netlist")
    parser.add_argument("netlist", help="scan-inserted netlist")
    parser.add_argument("chains", help="chain report of the layout flow")
    parser.add_argument("folder", help="build folder for the generated files")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie low the SI of the flop half way along this chain, in a copy of the netlist")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    netlist = args.netlist
    try:
        lengths = chain_lengths(args.chains)
        if args.break_chain is not None:
            text = open(netlist).read()
            text, name = break_chain(text, args.break_chain, lengths[args.break_chain] // 2)
            netlist = os.path.join(args.folder, "broken.v")
            open(netlist, "w").write(text)
            print(f"scan_setup: SI of {name} tied low in {netlist}")
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_setup: FAIL {error}")
        return 2

    wrappers = os.path.join(args.folder, "cells.v")
    models = os.path.join(args.folder, "cells.f")
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run([sys.executable, os.path.join(here, "cell_wrappers.py"), wrappers, models, netlist])
    if result.returncode:
        return result.returncode

    entries = [f"-f {models}", os.path.abspath(netlist), "models/fakeregfile_64x64.v", "tests/scan/scan_shift_tb.sv",
               f"+chains={len(lengths)}"]
    entries += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    with open(os.path.join(args.folder, "scan.f"), "w") as handle:
        handle.write("\n".join(entries) + "\n")
    print(f"scan_setup: {len(lengths)} chains, {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
