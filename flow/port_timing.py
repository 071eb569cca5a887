#!/usr/bin/env python3
"""Compares the Liberty models' stream-port timing with the flat block's, at the smallest slews and a 5 fF load.

Usage: port_timing.py VIEWS_DIR FLAT_REPORT...
"""
import re
import sys

LOAD_FF = 5.0


def values(block, name):
    found = re.search(name + r"\((\w+)\)\s*\{\s*values\(([^;]*)\);", block, re.S)
    if not found:
        return None, None
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(2))]
    return found.group(1), rows


def template_index(library, template, index):
    found = re.search(r"lu_table_template\(" + template + r"\)\s*\{(.*?)\}", library, re.S)
    if not found:
        raise SystemExit(f"port_timing: no template {template}")
    return [float(v) for v in re.search(index + r'\("([^"]*)"\)', found.group(1)).group(1).split(",")]


def interpolate(points, row, x):
    for i in range(len(points) - 1):
        if points[i] <= x <= points[i + 1]:
            share = (x - points[i]) / (points[i + 1] - points[i])
            return row[i] + share * (row[i + 1] - row[i])
    raise SystemExit(f"port_timing: load {x} outside the table")


def pin_arcs(library, pin):
    start = library.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"port_timing: the model has no pin {pin}")
    depth = 0
    for end in range(library.index("{", start), len(library)):
        depth += {"{": 1, "}": -1}.get(library[end], 0)
        if depth == 0:
            break
    block = library[start:end]
    arcs = {}
    for timing in re.findall(r"timing\(\)\s*\{(.*?timing_type : (\w+);.*?)\n      \}", block, re.S):
        body, kind = timing
        if kind in ("setup_rising", "hold_rising"):
            figures = [values(body, name)[1][0][0] for name in ("rise_constraint", "fall_constraint")
                       if values(body, name)[1]]
            arcs[kind.split("_")[0]] = max(figures)
        elif kind == "rising_edge":
            delays = []
            for name in ("cell_rise", "cell_fall"):
                template, rows = values(body, name)
                if rows:
                    delays.append(interpolate(template_index(library, template, "index_2"), rows[0], LOAD_FF))
            arcs["clock_to_output_max"] = max(delays)
            arcs["clock_to_output_min"] = min(delays)
    return arcs


def main():
    views = sys.argv[1]
    flat = {}
    for path in sys.argv[2:]:
        for line in open(path):
            corner, pin, kind, value = line.split()
            flat[corner, pin, kind] = float(value)
    if not flat:
        raise SystemExit("port_timing: no flat figures")
    libraries = {corner: open(f"{views}/hubli_tsd_{corner}.lib").read() for corner in {k[0] for k in flat}}
    print(f"{'corner':6s} {'port':14s} {'figure':20s} {'model':>9s} {'flat':>9s} {'model - flat':>13s}")
    for (corner, pin, kind), value in sorted(flat.items()):
        arcs = pin_arcs(libraries[corner], pin)
        if kind not in arcs:
            raise SystemExit(f"port_timing: the {corner} model has no {kind} arc on {pin}")
        print(f"{corner:6s} {pin:14s} {kind:20s} {arcs[kind]:9.1f} {value:9.1f} {arcs[kind] - value:13.1f}")


if __name__ == "__main__":
    main()
