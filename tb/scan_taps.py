#!/usr/bin/env python3
"""Chain lengths and flop taps of a chain list, as SystemVerilog for tb_scan_shift.

Usage: scan_taps.py CHAINS.txt OUT.svh
"""
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$")


def read_chains(path):
    chains = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                if int(header.group(1)) != len(chains):
                    sys.exit(f"scan_taps: {path}:{number}: chain {header.group(1)} out of order")
                chains.append({"length": int(header.group(5)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                sys.exit(f"scan_taps: {path}:{number}: unreadable line")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"scan_taps: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    chains = read_chains(sys.argv[1])
    if not chains:
        sys.exit(f"scan_taps: no chain in {sys.argv[1]}")
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)

    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        "",
        "wire [LONGEST-1:0] tap [CHAINS];",
    ]
    # the list escapes brackets as the layout database does; the netlist names the flop as an escaped identifier
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            name = re.sub(r"\\(.)", r"\1", flop)
            lines.append(f"assign tap[{index}][{position}] = dut.\\{name} .QN;")
    with open(sys.argv[2], "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"scan_taps: {len(chains)} chains, longest {longest}, {sum(c['length'] for c in chains)} flops")


if __name__ == "__main__":
    main()
