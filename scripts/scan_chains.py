#!/usr/bin/env python3
"""Scan chain includes for the scan shift testbench."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) (\S+) (\d+) ", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif current is not None and line.startswith(" "):
                chains[current]["flops"].append(line.strip())
            else:
                sys.exit(f"scan_chains: unexpected line in {path}: {line.rstrip()}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_record")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    chains = read_chains(args.chain_record)
    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan_chains: expected chains 0 to {args.chains - 1}, found {sorted(chains)}")
    for number, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_chains: chain {number} lists {len(chain['flops'])} flops "
                     f"but its header says {chain['length']}")

    # Check that every flop is a scan flop of the netlist, and in one chain only
    cells = {}
    with open(args.netlist) as netlist:
        for line in netlist:
            found = re.match(r"\s*(SDF\w+)\s+\\(\S+)\s", line)
            if found:
                cells[found.group(2)] = found.group(1)
    listed = [name for chain in chains.values() for name in chain["flops"]]
    missing = [name for name in listed if name not in cells]
    if missing:
        sys.exit(f"scan_chains: {len(missing)} chain flops are not scan flops of the netlist, "
                 f"such as {missing[0]}")
    if len(set(listed)) != len(listed):
        sys.exit("scan_chains: a flop is listed twice")
    if len(cells) != len(listed):
        print(f"scan_chains: warning: {len(cells) - len(listed)} scan flops of the netlist are in no chain")

    longest = max(chain["length"] for chain in chains.values())
    lengths = ", ".join(str(chains[number]["length"]) for number in range(args.chains))
    with open(f"{args.out_dir}/scan_chains.svh", "w") as include:
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")

    # Tap every flop's QN by its place in the chain
    with open(f"{args.out_dir}/scan_taps.svh", "w") as include:
        for number in range(args.chains):
            for position, name in enumerate(chains[number]["flops"]):
                include.write(f"assign chain_state[{number}][{position}] = dut.\\{name} .QN;\n")
            for position in range(len(chains[number]["flops"]), longest):
                include.write(f"assign chain_state[{number}][{position}] = 1'b0;\n")

    # Count the clock edges at every SRAM, which scan_en must clock in shift
    with open(args.netlist) as netlist:
        srams = re.findall(r"^\s*fakeram_\w+\s+\\(\S+)\s", netlist.read(), re.M)
    if not srams:
        sys.exit(f"scan_chains: no SRAM instance in {args.netlist}")
    with open(f"{args.out_dir}/scan_srams.svh", "w") as include:
        include.write(f"localparam int SRAMS = {len(srams)};\n")
        include.write(f"localparam string SRAM_NAME [SRAMS] = '{{{', '.join(chr(34) + name + chr(34) for name in srams)}}};\n")
        include.write("int sram_edges [SRAMS];\n")
        for index, name in enumerate(srams):
            include.write(f"always @(posedge dut.\\{name} .clk) sram_edges[{index}]++;\n")

    print(f"scan_chains: {len(chains)} chains, {len(listed)} flops, longest {longest}, {len(srams)} SRAMs")


if __name__ == "__main__":
    main()
