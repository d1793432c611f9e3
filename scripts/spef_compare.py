#!/usr/bin/env python3
"""usage: spef_compare.py FIRST.spef SECOND.spef [NET_PATTERN ...]"""

import fnmatch
import sys


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*D_NET":
                name = words[1]
                name = names.get(name, name).replace("\\", "")
                net = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0,
                       "resistance": 0.0, "segments": 0}
                nets[name] = net
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                section = None
                net = None
                continue
            if section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "*CAP" and net is not None:
                if len(words) == 3:
                    net["ground"] += float(words[2])
                elif len(words) == 4:
                    net["coupling"] += float(words[3])
                else:
                    raise ValueError(f"{path}: unparsed capacitance line: {line.strip()}")
            elif section == "*RES" and net is not None:
                if len(words) != 4:
                    raise ValueError(f"{path}: unparsed resistance line: {line.strip()}")
                net["resistance"] += float(words[3])
                net["segments"] += 1
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


# per net: total, grounded and coupling capacitance, summed resistance and segments, then sums
def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    first = read_spef(sys.argv[1])
    second = read_spef(sys.argv[2])
    patterns = sys.argv[3:] or ["*"]
    print(f"{'net':48} {'C1 pF':>9} {'C2 pF':>9} {'dC%':>6} {'cc1':>8} {'cc2':>8}"
          f" {'R1 ohm':>9} {'R2 ohm':>9} {'dR%':>6} {'seg1':>5} {'seg2':>5}")
    sums = [0.0] * 6
    status = 0
    for pattern in patterns:
        matched = sorted(name for name in first if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            print(f"no net matches {pattern}", file=sys.stderr)
            status = 1
        for name in matched:
            one = first[name]
            two = second.get(name)
            if two is None:
                print(f"{name}: missing from {sys.argv[2]}", file=sys.stderr)
                status = 1
                continue
            delta_c = 100.0 * (two["total"] - one["total"]) / one["total"] if one["total"] else 0.0
            delta_r = (100.0 * (two["resistance"] - one["resistance"]) / one["resistance"]
                       if one["resistance"] else 0.0)
            if len(patterns) > 1 or len(matched) <= 200:
                print(f"{name[:48]:48} {one['total']:9.4f} {two['total']:9.4f} {delta_c:6.1f}"
                      f" {one['coupling']:8.4f} {two['coupling']:8.4f}"
                      f" {one['resistance']:9.1f} {two['resistance']:9.1f} {delta_r:6.1f}"
                      f" {one['segments']:5d} {two['segments']:5d}")
            for index, value in enumerate((one["total"], two["total"], one["coupling"],
                                           two["coupling"], one["resistance"], two["resistance"])):
                sums[index] += value
    if sums[0] and sums[4]:
        print(f"sum: C {sums[0]:.3f} / {sums[1]:.3f} pF ({100 * (sums[1] - sums[0]) / sums[0]:+.1f}%),"
              f" coupling {sums[2]:.3f} / {sums[3]:.3f} pF,"
              f" R {sums[4]:.0f} / {sums[5]:.0f} ohm ({100 * (sums[5] - sums[4]) / sums[4]:+.1f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
