#!/usr/bin/env python3
"""Holds the routed design to the specification's targets that sign-off does not measure.

Usage: check_targets.py --start FLOORPLAN.def --final FINAL.def --ir IR_DIR --clocks CLOCKS.rpt LEF...

IR_DIR is the ir folder of a sign-off run with power and ir, CLOCKS.rpt the report of flow/clock_targets.tcl.
"""
import argparse
import csv
import functools
import re
import sys

NOMINAL_V = 0.7
# 2% at 1.25 times power-virus power, drop being linear in current
CLOCK_CELL_DROP_PCT = 1.6
SLVT_SHARE_PCT = 35.0
# The core was sized at RTL freeze for 53% starting utilization and is fixed from then on. A later RTL change keeps
# the outline, so the check holds the outline and reports the utilization that the netlist gives on it.
FROZEN_CORE_UM = (590.490, 147.690)
FROZEN_UTILIZATION_PCT = 53.0
OUTLINE_TOLERANCE_UM = 0.01
# the macro clock pins run about 60 ps ahead of the registers, taken here as within a quarter of that
MACRO_LEAD_PS = 60.0
MACRO_LEAD_TOLERANCE_PS = 15.0
PORT_OFFSET_PS = 30.0
CLOCK_PORTS = ("clk", "pclk")
CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = site = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE":
                    site = words[1]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": []}
                elif words[0] == "SIZE" and (name or site):
                    size = (float(words[1]), float(words[3]))
                    if name:
                        masters[name]["size"] = size
                    else:
                        sites[site] = size
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].append(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in (name, site):
                        name = site = None
    return masters, sites


def unescape(name):
    return name.replace("\\", "")


@functools.cache
def read_def(path):
    """Rows, components and the connections of every net, without the wiring."""
    design = {"rows": [], "components": {}, "nets": {}}
    section = None
    net = None
    text = ""
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["components"][unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net:
                    text += line
                else:
                    continue
                # connections come before the first property
                if "+" in text or line.rstrip().endswith(";"):
                    text = text.split("+")[0].split(";")[0]
                    design["nets"][net] = [(unescape(inst), pin)
                                           for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                    net = None
    if "dbu" not in design or not design["rows"] or not design["components"]:
        raise Unreadable(f"{path} has no units, rows or components")
    return design


def kind(masters, master):
    """macro, cell, tap or filler (fill and decaps) by the LEF class, or None for an unknown master."""
    if master not in masters:
        return None
    lef_class = masters[master]["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER" or master.startswith(("DECAP", "FILLER")):
        return "filler"
    return "cell"


def count_kinds(design, masters):
    kinds = {}
    for name, master in design["components"].items():
        found = kind(masters, master)
        if found is None:
            raise Unreadable(f"no LEF view of {master} ({name})")
        kinds.setdefault(found, []).append(master)
    return kinds


def core_size(design, sites):
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF view of site {site}")
        boxes.append((x, y, x + count * step, y + sites[site][1] * design["dbu"]))
    width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
    height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
    return width / design["dbu"], height / design["dbu"]


def utilization(args, masters, sites):
    def share(design):
        kinds = count_kinds(design, masters)
        used = sum(masters[m]["size"][0] * masters[m]["size"][1] for k in ("cell", "macro") for m in kinds.get(k, []))
        width, height = core_size(design, sites)
        return 100 * used / (width * height)

    start_design = read_def(args.start)
    start = share(start_design)
    routed = share(read_def(args.final))
    width, height = core_size(start_design, sites)
    passed = all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip((width, height), FROZEN_CORE_UM))
    return passed, (f"core {width:.3f} x {height:.3f} um, {start:.1f}% at the floorplan, {routed:.1f}% routed, "
                    f"cells and macros over the core, taps, fill and decaps not counted"), \
        (f"frozen core {FROZEN_CORE_UM[0]:.3f} x {FROZEN_CORE_UM[1]:.3f} um, "
         f"{FROZEN_UTILIZATION_PCT:.0f}% at RTL freeze")


def slvt_share(args, masters, sites):
    cells = count_kinds(read_def(args.final), masters).get("cell", [])
    if not cells:
        raise Unreadable("no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100 * slvt / len(cells)
    return (share <= SLVT_SHARE_PCT, f"{share:.1f}%, {slvt} of {len(cells)} standard cells, taps, fill and decaps "
            f"not counted", f"{SLVT_SHARE_PCT:.0f}%")


def clock_cells(design, masters):
    """Buffers, inverters and clock gates reached from the clock ports, the macro clock taps among them."""
    components, nets = design["components"], design["nets"]
    net_of = {term: net for net, terms in nets.items() for term in terms}
    found = set()
    todo = [net for net, terms in nets.items() if any(("PIN", port) in terms for port in CLOCK_PORTS)]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            master = components.get(inst, "")
            through = (pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master)) or \
                (pin == "CLK" and master.startswith("ICG"))
            if through and master in masters:
                found.add(inst)
                todo.extend(net_of.get((inst, output)) for output in masters[master]["outputs"])
    return found


def clock_cell_ir_drop(args, masters, sites):
    cells = clock_cells(read_def(args.final), masters)
    if not cells:
        raise Unreadable("no clock cells found from the clock ports")
    figures = []
    worst = 0.0
    for net in ("VDD", "VSS"):
        worst_cell = {}
        with open(f"{args.ir}/{net}.voltage.csv") as f:
            for row in csv.DictReader(f):
                name = unescape(row["Instance"])
                if name in cells:
                    volts = float(row["Voltage"])
                    drop = NOMINAL_V - volts if net == "VDD" else volts
                    worst_cell[name] = max(drop, worst_cell.get(name, drop))
        missing = cells - worst_cell.keys()
        if missing:
            raise Unreadable(f"{net}.voltage.csv lacks {len(missing)} clock cells, such as {sorted(missing)[0]}")
        name, drop = max(worst_cell.items(), key=lambda item: item[1])
        share = 100 * drop / NOMINAL_V
        worst = max(worst, share)
        over = sum(1 for value in worst_cell.values() if 100 * value / NOMINAL_V > CLOCK_CELL_DROP_PCT)
        figures.append(f"{net} {share:.3f}% ({1000 * drop:.2f} mV at {name}, {over} over the limit)")
    return (worst <= CLOCK_CELL_DROP_PCT, f"{', '.join(figures)} over {len(cells)} clock cells",
            f"{CLOCK_CELL_DROP_PCT}% of {NOMINAL_V} V")


@functools.cache
def read_clocks(path):
    """{(corner, clock, group): (count, min, mean, max)} from the clock report."""
    groups = {}
    totals = {}
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) == 7 and words[0] in CORNERS:
                groups[tuple(words[:3])] = (int(words[3]), *map(float, words[4:]))
            elif len(words) == 2:
                totals[words[0]] = int(words[1])
    if totals.get("unannotated") != 0:
        raise Unreadable(f"{path} counts {totals.get('unannotated', 'unknown')} loaded nets without parasitics")
    macros = totals.get("macros", 0)
    for corner in CORNERS:
        for clock, group in (("clk", "registers"), ("pclk", "registers"), ("clk", "ports"), ("clk", "macros")):
            if groups.get((corner, clock, group), (0,))[0] == 0:
                raise Unreadable(f"{path} has no {group} of {clock} at the {corner} corner")
        if groups[corner, "clk", "macros"][0] != macros:
            raise Unreadable(f"{groups[corner, 'clk', 'macros'][0]} of {macros} macro clock pins have an arrival "
                             f"at the {corner} corner")
    return groups


def clock_insertion(args, masters, sites):
    groups = read_clocks(args.clocks)
    figures = []
    leads = []
    for corner in CORNERS:
        insertion = []
        for clock in CLOCK_PORTS:
            _, least, mean, most = groups[corner, clock, "registers"]
            insertion.append(f"{clock} {mean:.1f} ps ({least:.1f} to {most:.1f})")
        mean = groups[corner, "clk", "registers"][2]
        _, earliest, _, latest = groups[corner, "clk", "macros"]
        # the lead is set for the slow corner, where the macro paths' budgets are counted; it scales with the cell
        # delays, so the fast corner's lead is shorter and is judged by the hold checks of sign-off
        if corner == "slow":
            leads += [mean - latest, mean - earliest]
        figures.append(f"{corner} {', '.join(insertion)}, macro lead {mean - latest:.1f} to {mean - earliest:.1f} ps")
    passed = all(abs(lead - MACRO_LEAD_PS) <= MACRO_LEAD_TOLERANCE_PS for lead in leads)
    return passed, "; ".join(figures), f"macro lead {MACRO_LEAD_PS:.0f} +- {MACRO_LEAD_TOLERANCE_PS:.0f} ps at the slow corner"


def clock_skew(args, masters, sites):
    groups = read_clocks(args.clocks)
    figures = []
    worst = 0.0
    for corner in CORNERS:
        spread = ", ".join(f"{clock} {groups[corner, clock, 'registers'][3] - groups[corner, clock, 'registers'][1]:.1f}"
                           for clock in CLOCK_PORTS)
        mean = groups[corner, "clk", "registers"][2]
        count, earliest, _, latest = groups[corner, "clk", "ports"]
        offset = max(abs(earliest - mean), abs(latest - mean))
        worst = max(worst, offset)
        figures.append(f"{corner} skew {spread} ps, {count} port registers within {offset:.1f} ps of the mean")
    return worst <= PORT_OFFSET_PS, "; ".join(figures), f"port registers {PORT_OFFSET_PS:.0f} ps"


CHECKS = {
    "clock_cell_ir_drop": clock_cell_ir_drop,
    "slvt_share": slvt_share,
    "utilization": utilization,
    "clock_insertion": clock_insertion,
    "clock_skew": clock_skew,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    masters, sites = read_lef(args.lefs)
    failed = 0
    for key, check in CHECKS.items():
        try:
            passed, figure, limit = check(args, masters, sites)
        except (OSError, ValueError, KeyError, Unreadable) as error:
            passed, figure, limit = False, f"cannot run: {error}", "-"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {key} {figure} [limit {limit}]")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
