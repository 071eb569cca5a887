#!/usr/bin/env python3
"""Prints the block's pins by edge as a reStructuredText table, one row a port or bus, from a DEF.

Usage: pin_table.py FILE.def
"""
import re
import sys


def read_pins(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"pin_table: {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"DIRECTION (\S+)", entry)
        if not (layer and place and direction):
            raise SystemExit(f"pin_table: pin {name.group(1)} has no layer, place or direction")
        pins.append((name.group(1), direction.group(1).lower(), layer.group(1), int(place.group(1)),
                     int(place.group(2))))
    return dbu, die, pins


def edge_of(die, x, y):
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def main():
    dbu, die, pins = read_pins(sys.argv[1])
    groups = {}
    for name, direction, layer, x, y in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(die, x, y)
        along = y if edge in ("west", "east") else x
        group = groups.setdefault((edge, base), {"bits": 0, "direction": direction, "layers": set(), "along": []})
        group["bits"] += 1
        group["layers"].add(layer)
        group["along"].append(along / dbu)
    rows = []
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    for (edge, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        span = f"{min(group['along']):.3f}" if group["bits"] == 1 else \
            f"{min(group['along']):.3f} to {max(group['along']):.3f}"
        rows.append((edge, base, str(group["bits"]), group["direction"], ", ".join(sorted(group["layers"])), span))
    header = ("edge", "port", "bits", "direction", "layer", "position along the edge (um)")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
