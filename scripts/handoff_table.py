#!/usr/bin/env python3
"""usage: handoff_table.py READ_DIR TABLE MODE_CORNER ..."""

import sys

AIM_NS = 0.02


def read(path):
    rows = {}
    with open(path) as reading:
        for line in reading:
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or words[1] not in ("input", "output"):
                raise SystemExit(f"handoff table: unparsed line in {path}: {line.strip()}")
            rows[words[0]] = words[1:]
    if not rows:
        raise SystemExit(f"handoff table: {path} is empty")
    return rows


# Optimism is the top's slack less the flat one: over 0 the view is kinder than flat timing. A group
# timed in one reading only, or a line that can't be read, fails the table.
def main():
    if len(sys.argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder, table_path = sys.argv[1:3]
    lines = []
    header = ("set", "group", "dir", "setup top", "setup flat", "optimism", "hold top", "hold flat", "optimism")
    rows = []
    worst = {}
    over_groups = {}
    faults = []
    for name in sys.argv[3:]:
        top = read(f"{folder}/{name}_top.txt")
        flat = read(f"{folder}/{name}_flat.txt")
        if list(top) != list(flat):
            faults.append(f"{name}: the readings hold different groups")
            continue
        for group, (direction, top_setup, top_hold, _, _) in top.items():
            _, flat_setup, flat_hold, _, _ = flat[group]
            cells = [name, group, direction]
            for kind, one, two in (("setup", top_setup, flat_setup), ("hold", top_hold, flat_hold)):
                if (one == "none") != (two == "none"):
                    faults.append(f"{name} {group}: {kind} timed in one reading only ({one}, {two})")
                    cells += [one, two, "?"]
                    continue
                if one == "none":
                    cells += ["none", "none", "-"]
                    continue
                optimism = float(one) - float(two)
                cells += [one, two, f"{optimism:+.3f}"]
                key = (name, kind)
                if key not in worst or optimism > worst[key][0]:
                    worst[key] = (optimism, group)
                if optimism > AIM_NS:
                    over_groups.setdefault(key, []).append(group)
            rows.append(cells)
    widths = [max(len(str(row[i])) for row in rows + [list(header)]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    lines.append("")
    for (name, kind), (optimism, group) in sorted(worst.items()):
        over = over_groups.get((name, kind), [])
        mark = f"over the aim of {AIM_NS} ns: {' '.join(over)}" if over else f"within the aim of {AIM_NS} ns"
        lines.append(f"{name} {kind}: most optimistic {optimism:+.3f} ns at {group}, {mark}")
    with open(table_path, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"handoff table: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
