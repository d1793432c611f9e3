#!/usr/bin/env python3
"""usage: unconnect.py DEF

Deliberate test bug: puts every pin that loads.tsv moves back on its release 1.3 net, in place,
so that the layout lacks the change's connection while its spares stay connected."""

import os
import re
import sys

LOADS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "loads.tsv")


def main():
    path = sys.argv[1]
    moves = []
    with open(LOADS) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "instance":
                continue
            instance, _, pin, before, after = fields
            moves.append((instance, pin, before, after))

    with open(path, encoding="latin-1") as source:
        lines = source.readlines()
    net = None
    done = {move: [False, False] for move in moves}
    for number, line in enumerate(lines):
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head:
            net = head.group(1).replace("\\", "")
        for move in moves:
            instance, pin, before, after = move
            connection = f"( {instance} {pin} )"
            if net == after and connection in line:
                lines[number] = line.replace(connection, "", 1)
                done[move][0] = True
            elif net == before and head:
                start = head.end()
                lines[number] = line[:start] + f" {connection}" + line[start:]
                done[move][1] = True
    missing = [move for move, flags in done.items() if not all(flags)]
    if missing:
        sys.exit(f"unconnect: not found in {path}: {missing}")
    with open(path, "w", encoding="latin-1") as target:
        target.writelines(lines)
    print(f"unconnect: {len(moves)} pins put back on their release 1.3 nets in {path}")


if __name__ == "__main__":
    main()
