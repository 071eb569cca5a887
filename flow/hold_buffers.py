#!/usr/bin/env python3
"""Hold buffers of a placed or routed design, by the pin they protect.

Usage: hold_buffers.py DESIGN.def LEF...

A hold buffer is a cell named hold*. Each is followed downstream through further hold buffers to the pins it
drives. It counts as a scan input where those are scan data pins (SI), and otherwise for the unit of the register,
macro or port that they feed, found through the logic in between. The emit buffer of each scan reorder (the
registers of gen_bank) is counted apart from the rest of its unit.
"""
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")


def read_lef(paths):
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        name = pin = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    outputs[name]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[name].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return outputs, blocks


def read_def(path):
    """Masters by instance, and each net's pins as (instance, pin); ports are ("PIN", name)."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1].replace("\\", "")] = statement[2]
            elif section == "NETS" and statement[0] == "-":
                pins = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                    index += 4
                nets[statement[1].replace("\\", "")] = pins
            statement = []
    return masters, nets


def unit_of(name):
    if "gen_bank[" in name and re.match(r"^u_scan_[ab]\.", name):
        return name.split(".")[0] + " emit buffer"
    if name.startswith("_") or "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    outputs, blocks = read_lef(sys.argv[2:])
    masters, nets = read_def(sys.argv[1])

    # the net on each output pin and the nets that each instance reads
    driven = {}
    inputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in outputs[masters[inst]]:
                driven[(inst, pin)] = net
            else:
                inputs[net].append((inst, pin))
    output_nets = collections.defaultdict(list)
    for (inst, pin), net in driven.items():
        output_nets[inst].append(net)
    port_nets = {net for net, pins in nets.items() if any(inst == "PIN" for inst, _ in pins)}

    # the unit that a pin of the logic feeds, the first register, macro or port found downstream
    def feeds(inst):
        seen = {inst}
        front = [inst]
        while front:
            following = []
            for cell in front:
                for net in output_nets[cell]:
                    if net in port_nets:
                        return "ports"
                    for load, _ in inputs[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        master = masters[load]
                        if master in blocks or SEQUENTIAL.match(master):
                            return unit_of(load) or "top"
                        following.append(load)
            front = following
        return "drives nothing"

    hold = [inst for inst in masters if inst.startswith("hold")]
    classes = collections.Counter()
    for buffer in hold:
        ends = []
        front = [buffer]
        while front:
            cell = front.pop()
            for net in output_nets[cell]:
                if net in port_nets:
                    ends.append(("PIN", net))
                for load, pin in inputs[net]:
                    if load.startswith("hold"):
                        front.append(load)
                    else:
                        ends.append((load, pin))
        kinds = collections.Counter()
        for inst, pin in ends:
            if inst == "PIN":
                kinds["ports"] += 1
            elif pin == "SI":
                kinds["scan inputs"] += 1
            elif masters[inst] in blocks or SEQUENTIAL.match(masters[inst]):
                kinds[unit_of(inst) or "top"] += 1
            else:
                kinds[feeds(inst)] += 1
        classes[kinds.most_common(1)[0][0] if kinds else "drives nothing"] += 1

    print(f"{'class':<24} {'buffers':>8}")
    for kind, count in classes.most_common():
        print(f"{kind:<24} {count:8}")
    print(f"{'total':<24} {len(hold):8}")


if __name__ == "__main__":
    main()
