#!/usr/bin/env python3
"""Clock power per tree, from the sign-off run's power of each instance and
the routed DEF.

    clock_power.py --def FINAL.def --instances SIGNOFF/power/instances.tsv CLOCK...

A tree is every cell reached from a clock port through nets that the DEF
marks USE CLOCK: buffers, inverters and clock gates. Its power is theirs,
with the switching of the nets that they drive, the register clock pins
among them.
"""
import argparse
import csv
import re
import sys

GATE = re.compile(r"__sdlclkp_\d+$")


def fail(message):
    print(f"clock_power: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    masters = {}
    nets = {}
    clock_nets = set()
    section = None
    name = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    nets[name] = []
                if name is None:
                    continue
                if words[0] in ("+", "NEW"):
                    routing = True
                elif words[0] == "-":
                    routing = False
                if not routing:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        nets[name].append((inst.replace("\\", ""), pin))
                if "+ USE CLOCK" in line:
                    clock_nets.add(name)
    if not masters or not nets:
        fail(f"no components or nets in {path}")
    return masters, nets, clock_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("clocks", nargs="+")
    args = parser.parse_args()

    masters, nets, clock_nets = read_def(args.def_file)
    power = {}
    try:
        with open(args.instances) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.instances}: {error}")
    if not power:
        fail(f"no instance in {args.instances}")

    outputs = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("X", "Y", "GCLK"):
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))

    print(f"{'clock':10s} {'gates':>6s} {'buffers':>8s} {'sinks':>7s} {'power (mW)':>11s}")
    total = 0.0
    for clock in args.clocks:
        roots = [net for net, pins in nets.items() if ("PIN", clock) in pins]
        if len(roots) != 1:
            fail(f"clock port {clock} is on {len(roots)} nets")
        seen = set()
        gates = buffers = sinks = 0
        tree_power = 0.0
        stack = roots
        while stack:
            net = stack.pop()
            for inst, pin in loads.get(net, []):
                driven = [out for out in outputs.get(inst, []) if out in clock_nets]
                if not driven or pin not in ("A", "CLK"):
                    sinks += 1
                    continue
                if inst in seen:
                    continue
                seen.add(inst)
                if inst not in power:
                    fail(f"no power for {inst} in {args.instances}")
                if GATE.search(masters.get(inst, "")):
                    gates += 1
                else:
                    buffers += 1
                tree_power += power[inst]
                stack.extend(driven)
        total += tree_power
        print(f"{clock:10s} {gates:6d} {buffers:8d} {sinks:7d} {1e3 * tree_power:11.2f}")
    print(f"{'all':10s} {'':6s} {'':8s} {'':7s} {1e3 * total:11.2f}")


if __name__ == "__main__":
    main()
