#!/usr/bin/env python3
"""Slew shift between two stages of the ECO at pins whose own wire did not change.

Reads two dumps of eco/slew_dump.tcl (scene, pin, net, slew in ps) and the extracted wires of the same two stages.
A net keeps its own wire when its resistors are the same in both files (count and sum); its pins can then move only by
what changed around the net: the coupling to rerouted neighbours, and the slew at its driver's input. For those pins,
at each corner, it prints how far the slew moved between the stages, relative to the first, and lists the largest
rises. Every pin over the floor in the second stage must be in the first stage's dump or on a net that changed; a
pin that rose from under the floor on an unchanged net is listed too.

usage: slew_shift.py DUMP_A SPEF_A DUMP_B SPEF_B [--from PS]
"""
import argparse
import re
import sys


def read_dump(path):
    """{(scene, pin): (net, slew)}"""
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
            scene, pin, net, slew = fields
            slews[(scene, plain(pin))] = (plain(net), float(slew))
    if not slews:
        sys.exit(f"{path}: no pins")
    return slews


def plain(name):
    """A name as SPEF and OpenSTA both give it, without escapes"""
    return name.replace("\\", "")


def read_wires(path):
    """{net: (resistor count, resistance sum in ohm)} for every net of a SPEF file"""
    names = {}
    wires = {}
    net = None
    section = None
    count = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                index = line.split()[1]
                if index not in names:
                    sys.exit(f"{path}: net {index} is not in the name map")
                net = names[index]
                section = None
                count = 0
                total = 0.0
            elif net is None:
                match = re.match(r"^(\*\d+) (\S+)\s*$", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                wires[net] = (count, round(total, 3))
                net = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unread resistor line of {net}: {line.rstrip()}")
                count += 1
                total += float(fields[3])
    if net is not None:
        sys.exit(f"{path}: net {net} has no *END")
    if not wires:
        sys.exit(f"{path}: no nets")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump_a")
    parser.add_argument("spef_a")
    parser.add_argument("dump_b")
    parser.add_argument("spef_b")
    parser.add_argument("--from", dest="start", type=float, default=200.0,
                        help="compare pins at this slew or more in the first stage (ps)")
    args = parser.parse_args()
    a = read_dump(args.dump_a)
    b = read_dump(args.dump_b)
    wires_a = read_wires(args.spef_a)
    wires_b = read_wires(args.spef_b)
    floor = min(slew for _, slew in list(a.values()) + list(b.values()))

    def kept(net):
        return net in wires_a and net in wires_b and wires_a[net] == wires_b[net]

    scenes = sorted({scene for scene, _ in a}, key=["slow", "typical", "fast"].index)
    print(f"pins at {args.start:.0f} ps or more in the first stage, on nets whose own wire is the same in both")
    print(f"{'corner':8} {'pins':>6} {'rose':>6} {'fell':>6} {'median':>8} {'99%':>8} {'largest':>8} "
          f"{'>5%':>5} {'>7.6%':>6} {'>10%':>5}")
    rises = []
    for scene in scenes:
        shifts = []
        for (where, pin), (net, slew) in a.items():
            if where != scene or slew < args.start or not kept(net):
                continue
            if (scene, pin) not in b:
                # under the floor in the second stage: it fell by at least this much
                shifts.append(((floor - slew) / slew, pin, net, slew, None))
                continue
            after = b[(scene, pin)][1]
            shifts.append(((after - slew) / slew, pin, net, slew, after))
        if not shifts:
            sys.exit(f"no pin at {args.start} ps or more at {scene}")
        shifts.sort()
        ratios = [shift[0] for shift in shifts]
        print(f"{scene:8} {len(ratios):6d} {sum(r > 0 for r in ratios):6d} {sum(r < 0 for r in ratios):6d} "
              f"{100 * ratios[len(ratios) // 2]:+7.2f}% {100 * ratios[int(0.99 * (len(ratios) - 1))]:+7.2f}% "
              f"{100 * ratios[-1]:+7.2f}% {sum(r > 0.05 for r in ratios):5d} {sum(r > 0.076 for r in ratios):6d} "
              f"{sum(r > 0.10 for r in ratios):5d}")
        rises += [(scene,) + shift for shift in shifts[-3:] if shift[0] > 0]
    print("largest rises")
    for scene, ratio, pin, net, before, after in sorted(rises, key=lambda rise: -rise[1]):
        print(f"  {scene:8} {pin} ({net}): {before:.1f} -> {after:.1f} ps, {100 * ratio:+.2f}%")
    risen = [(scene, pin, net, slew) for (scene, pin), (net, slew) in b.items()
             if (scene, pin) not in a and slew >= args.start and kept(net)]
    print(f"pins at {args.start:.0f} ps or more in the second stage, under {floor:.0f} ps in the first, "
          f"on nets whose own wire is the same: {len(risen)}")
    for scene, pin, net, slew in sorted(risen)[:20]:
        print(f"  {scene:8} {pin} ({net}): {slew:.1f} ps")
    changed = sum(1 for (scene, pin), (net, slew) in b.items() if slew >= args.start and not kept(net))
    print(f"pins at {args.start:.0f} ps or more in the second stage on nets whose own wire changed: {changed}")


if __name__ == "__main__":
    main()
