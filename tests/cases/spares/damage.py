#!/usr/bin/env python3
"""usage: damage.py DEF remove-cluster|float-input [NN] [--output DEF]"""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^\s*-\s+spare_c(\d\d)_(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
HEADER = re.compile(r"^(\s*)(COMPONENTS|NETS)(\s+)(\d+)(\s*;.*)$", re.S)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class DamageError(Exception):
    pass


# every line with the section it is in, None at the top level
def sections(path):
    section = None
    with open(path, encoding="latin-1") as source:
        for line in source:
            words = line.split()
            if section is None and len(words) >= 3 and words[1].isdigit() and words[2] == ";":
                yield None, line
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
            yield section, line


# whole statements in NETS and SPECIALNETS with their connections, single lines elsewhere
def net_statements(path):
    buffer = []
    owner = None
    for section, line in sections(path):
        if section in ("NETS", "SPECIALNETS") and (buffer or line.lstrip().startswith("-")):
            buffer.append(line)
            owner = section
            if line.rstrip().endswith(";"):
                yield owner, buffer, head_of(buffer)
                buffer = []
            continue
        yield section, [line], None
    if buffer:
        raise DamageError(f"{path}: ends inside a {owner} statement")


def head_of(lines):
    words = " ".join(lines).split()
    if "+" in words:
        words = words[:words.index("+")]
    return " ".join(words).rstrip(";")


def connections(head):
    return re.findall(r"\(\s*(\S+)\s+([^\s)]+)[^)]*\)", head)


def survey(path):
    regions = {}
    cells = {}
    for section, line in sections(path):
        if section == "REGIONS" and line.lstrip().startswith("-"):
            points = [(int(x), int(y)) for x, y in POINT.findall(line)]
            if len(points) >= 2:
                regions[line.split()[1]] = (points[0], points[1])
        elif section == "COMPONENTS":
            found = SPARE.match(line)
            if found:
                cells.setdefault(found.group(1), []).append((int(found.group(3)), int(found.group(4))))
    return regions, cells


# A lane tile's only cluster is taken, because its loss must fail the check. The first cluster is
# the fallback.
def default_cluster(regions, cells):
    for tile in ("lane_tile0", "lane_tile1", "lane_tile2", "lane_tile3", "register_port"):
        if tile not in regions:
            continue
        (x0, y0), (x1, y1) = regions[tile]
        held = [number for number, points in sorted(cells.items())
                if all(x0 <= x < x1 and y0 <= y < y1 for x, y in points)]
        if len(held) == 1:
            return held[0]
    return sorted(cells)[0]


def rewrite(path, output, edit):
    temporary = output + ".partial"
    with open(temporary, "w", encoding="latin-1") as target:
        for section, lines, head in net_statements(path):
            target.writelines(edit(section, lines, head))
    os.replace(temporary, output)


def remove_cluster(path, output, number):
    prefix = f"spare_c{number}_"
    pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+[^\s)]+[^)]*\)\s?")
    member = re.compile(r"(?<=\s)" + re.escape(prefix) + r"\S+")

    def dropped_net(section, head):
        pins = connections(head)
        return section == "NETS" and pins and all(instance.startswith(prefix) for instance, _ in pins)

    components = nets = 0
    for section, lines, head in net_statements(path):
        if section == "COMPONENTS" and lines[0].lstrip().startswith("- " + prefix):
            components += 1
        elif head is not None and dropped_net(section, head):
            nets += 1
    if not components:
        raise DamageError(f"no cluster spare_c{number} in {path}")

    def edit(section, lines, head):
        if section is None and HEADER.match(lines[0]):
            found = HEADER.match(lines[0])
            take = components if found.group(2) == "COMPONENTS" else nets
            return [f"{found.group(1)}{found.group(2)}{found.group(3)}{int(found.group(4)) - take}{found.group(5)}"]
        if section == "COMPONENTS" and lines[0].lstrip().startswith("- " + prefix):
            return []
        if head is not None:
            if dropped_net(section, head):
                return []
            return [pin.sub("", line) if prefix in line else line for line in lines]
        if section == "GROUPS" and prefix in lines[0]:
            line = member.sub("", lines[0])
            return [line] if line.strip() else []
        return lines

    rewrite(path, output, edit)
    print(f"damage: spare_c{number} removed from {output}, {components} components and {nets} nets")


def float_input(path, output, number):
    prefix = f"spare_c{number}_"
    target = None
    for section, lines, head in net_statements(path):
        if section == "NETS" and head is not None and prefix in head:
            pins = connections(head)
            ties = [pin for pin in pins if pin[0] == prefix + "tie"]
            others = [pin for pin in pins if pin[0].startswith(prefix) and pin[0] != prefix + "tie"]
            if ties and others:
                target = (head.split()[1], others[0])
                break
    if target is None:
        raise DamageError(f"no tie net of spare_c{number} with a spare input in {path}")
    net, (instance, pin) = target
    connection = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    done = []

    def edit(section, lines, head):
        if section == "NETS" and head is not None and not done and head.split()[1] == net:
            for index, line in enumerate(lines):
                if connection.search(line):
                    lines[index] = connection.sub("", line, count=1)
                    done.append(index)
                    break
        return lines

    rewrite(path, output, edit)
    if not done:
        raise DamageError(f"{instance} {pin} not found on {net}")
    print(f"damage: {instance} {pin} taken off net {net} in {output}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split(": ", 1)[1])
    parser.add_argument("def_path")
    parser.add_argument("kind", choices=["remove-cluster", "float-input"])
    parser.add_argument("cluster", nargs="?")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    output = arguments.output or arguments.def_path
    try:
        number = arguments.cluster
        if number is not None and not re.fullmatch(r"\d\d", number):
            raise DamageError(f"cluster {number} is not two digits")
        if number is None:
            regions, cells = survey(arguments.def_path)
            if not cells:
                raise DamageError("the DEF holds no spare cluster")
            number = default_cluster(regions, cells) if arguments.kind == "remove-cluster" else sorted(cells)[0]
        if arguments.kind == "remove-cluster":
            remove_cluster(arguments.def_path, output, number)
        else:
            float_input(arguments.def_path, output, number)
    except (DamageError, OSError) as error:
        print(f"damage: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
