#!/usr/bin/env python3
"""Activity of every cell pin of a flat netlist, from a SAIF file that holds the activity of its nets.

Usage: saif_pins.py --scope tb/dut NETLIST NETS.saif PINS.saif

The simulator writes the nets of the design's own scope but not the pins of the cells, and the timer's SAIF reader
gives activity to pins only. Each pin takes the activity of the net that it is connected to.
"""
import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
NOT_PLAIN = re.compile(r"([^A-Za-z0-9_])")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return NOT_PLAIN.sub(r"\\\1", name)


def read_nets(path, scope):
    """Activity of each net in the NET section of the scope, by plain name, with the file's header lines."""
    header = []
    nets = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET" or line == "(PORT":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif not stack:
                if line != "(SAIFILE":
                    header.append(line)
            elif stack[-1] is None and stack[:-1] == scope:
                match = ENTRY.match(line)
                if match:
                    nets[unescape(match.group(1))] = match.group(2)
    return header, nets


def bits(expression):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        names = []
        for part in expression[1:-1].split(","):
            names.extend(bits(part))
        return names
    if not expression:
        return []
    return [unescape(expression.strip())]


def read_instances(path):
    """Instances of the netlist, each with its pins and the net on each pin."""
    text = pathlib.Path(path).read_text()
    instances = []
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = unescape(match.group(2))
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            nets = bits(expression)
            if len(nets) == 1 and not expression.lstrip().startswith("{"):
                pins.append((pin, nets[0]))
            else:
                for index, net in enumerate(reversed(nets)):
                    pins.append((f"{pin}[{index}]", net))
        if pins:
            instances.append((name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("netlist")
    parser.add_argument("nets")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_nets(args.nets, scope)
    if not nets:
        print(f"saif_pins: no nets under {args.scope} in {args.nets}", file=sys.stderr)
        return 1

    instances = read_instances(args.netlist)
    pins = 0
    missing = 0
    out = ["(SAIFILE"] + header
    for level in scope:
        out.append(f"(INSTANCE {escape(level)}")
    out.append("(NET")
    out.extend(f"({escape(net)} {activity})" for net, activity in nets.items())
    out.append(")")
    for name, connections in instances:
        entries = []
        for pin, net in connections:
            activity = nets.get(net)
            if activity is None:
                missing += 1
                continue
            entries.append(f"({escape(pin)} {activity})")
        if entries:
            pins += len(entries)
            out.extend([f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"])
    out.extend(")" for _ in scope)
    out.append(")")

    args.output.write_text("\n".join(out) + "\n")
    print(f"saif_pins: {len(nets)} nets, {pins} pins of {len(instances)} instances, {missing} pins on nets without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
