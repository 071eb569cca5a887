#!/usr/bin/env python3
"""Simulation models for the standard cells of an ASAP7 netlist, from the kit's behavioural models.

Usage: netlist_cells.py --kit DIR -o CELLS.v NETLIST...

The kit models the RVT cells only. Every cell that a netlist uses gets the RVT model of the same function and
drive under its own name, so the LVT and SLVT cells simulate as their RVT twins. The UDP tables that the flops
and clock gates use are written once.
"""
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(L|R|SL)\s", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=pathlib.Path, required=True)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(netlist.read_text()))

    modules = {}
    primitives = {}
    for path in sorted(args.kit.glob("asap7sc7p5t_*.v")) + [args.kit / "empty.v"]:
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    out = ["`timescale 1ns/10ps", ""]
    missing = []
    tables = set()
    for cell, vt in sorted(used):
        text = modules.get(f"{cell}_ASAP7_75t_R")
        if text is None:
            missing.append(f"{cell}_ASAP7_75t_{vt}")
            continue
        out.append(re.sub(r"^module\s+\w+", f"module {cell}_ASAP7_75t_{vt}", text, count=1))
        out.append("")
        tables.update(name for name in primitives if re.search(rf"^\s*{name}\s*\(", text, re.M))
    out.extend(primitives[name] + "\n" for name in sorted(tables))

    if missing:
        print("netlist_cells: the kit has no model of " + " ".join(missing), file=sys.stderr)
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out))
    print(f"netlist_cells: {len(used)} cells and {len(tables)} tables in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
