#!/usr/bin/env python3
"""usage: damage.py DEF remove-cluster|float-input|connect-unlisted [NN] [--output DEF]
       damage.py DEF move-cluster NN DX DY [--output DEF]
       damage.py DEF connect INSTANCE PIN NET [--output DEF]"""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^\s*-\s+spare_c(\d\d)_(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
HEADER = re.compile(r"^(\s*)(COMPONENTS|NETS)(\s+)(\d+)(\s*;.*)$", re.S)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")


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


# every cell of the cluster shifted by DX and DY um, with its nets and orientation kept
def move_cluster(path, output, number, dx, dy):
    prefix = f"spare_c{number}_"
    scale = None
    for section, line in sections(path):
        if section is None and line.split()[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = int(line.split()[3])
            break
    if scale is None:
        raise DamageError(f"{path} gives no UNITS DISTANCE MICRONS")
    cells = [line for section, line in sections(path) if section == "COMPONENTS" and line.lstrip().startswith("- " + prefix)]
    if not cells:
        raise DamageError(f"no cluster spare_c{number} in {path}")
    if not all(PLACEMENT.search(line) for line in cells):
        raise DamageError(f"a cell of spare_c{number} has no placement on its line in {path}")
    shift = (round(dx * scale), round(dy * scale))

    def edit(section, lines, head):
        if section == "COMPONENTS" and lines[0].lstrip().startswith("- " + prefix):
            return [PLACEMENT.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + shift[0]}{found.group(3)}"
                                  f"{int(found.group(4)) + shift[1]}", lines[0], count=1)]
        return lines

    rewrite(path, output, edit)
    print(f"damage: spare_c{number} moved by {dx:g} {dy:g} um in {output}, {len(cells)} cells")


# first tie net of the cluster that holds a spare input, with that input
def tie_input(path, number):
    prefix = f"spare_c{number}_"
    for section, lines, head in net_statements(path):
        if section == "NETS" and head is not None and prefix in head:
            pins = connections(head)
            ties = [pin for pin in pins if pin[0] == prefix + "tie"]
            others = [pin for pin in pins if pin[0].startswith(prefix) and pin[0] != prefix + "tie"]
            if ties and others:
                return head.split()[1], others[0]
    raise DamageError(f"no tie net of spare_c{number} with a spare input in {path}")


def float_input(path, output, number):
    net, (instance, pin) = tie_input(path, number)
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


# Moves one pin from whatever net holds it onto another, which is made if the DEF lacks it. The new
# net carries no route, which the spare check does not read.
def connect(path, output, instance, pin, net):
    connection = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
    name = re.compile(r"^(\s*-\s+" + re.escape(net) + r")(?=\s|$)")
    found = False
    for section, lines, head in net_statements(path):
        if section == "NETS" and head is not None and head.split()[1] == net:
            if (instance, pin) in connections(head):
                raise DamageError(f"{instance} {pin} is already on {net}")
            found = True
    done = {"taken": None, "put": False}

    def edit(section, lines, head):
        if not found and section is None and HEADER.match(lines[0]) and HEADER.match(lines[0]).group(2) == "NETS":
            header = HEADER.match(lines[0])
            return [f"{header.group(1)}NETS{header.group(3)}{int(header.group(4)) + 1}{header.group(5)}"]
        if not found and section is None and lines[0].split()[:2] == ["END", "NETS"]:
            done["put"] = True
            return [f"    - {net} ( {instance} {pin} ) + USE SIGNAL ;\n"] + lines
        if section != "NETS" or head is None:
            return lines
        if (instance, pin) in connections(head):
            for index, line in enumerate(lines):
                if connection.search(line):
                    lines[index] = connection.sub("", line, count=1)
                    done["taken"] = head.split()[1]
                    break
        if head.split()[1] == net:
            lines[0] = name.sub(lambda match: f"{match.group(1)} ( {instance} {pin} )", lines[0], count=1)
            done["put"] = True
        return lines

    rewrite(path, output, edit)
    if not done["put"]:
        raise DamageError(f"net {net} not written in {output}")
    print(f"damage: {instance} {pin} moved from {done['taken'] or 'no net'} to {'' if found else 'new '}net {net}"
          f" in {output}")


# first signal net of the logic, without spares, ports or a clock
def logic_net(path):
    for section, lines, head in net_statements(path):
        if section == "NETS" and head is not None:
            pins = connections(head)
            if len(pins) >= 2 and "USE CLOCK" not in " ".join(lines) and \
                    not any(instance.startswith("spare_c") or instance == "PIN" for instance, _ in pins):
                return head.split()[1]
    raise DamageError(f"no logic net in {path}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().split(": ", 1)[1])
    parser.add_argument("def_path")
    parser.add_argument("kind", choices=["remove-cluster", "move-cluster", "float-input", "connect-unlisted", "connect"])
    parser.add_argument("values", nargs="*")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    output = arguments.output or arguments.def_path
    try:
        if arguments.kind == "connect":
            if len(arguments.values) != 3:
                raise DamageError("connect takes INSTANCE PIN NET")
            connect(arguments.def_path, output, *arguments.values)
            return 0
        if arguments.kind == "move-cluster":
            if len(arguments.values) != 3 or not re.fullmatch(r"\d\d", arguments.values[0]):
                raise DamageError("move-cluster takes NN DX DY")
            try:
                dx, dy = float(arguments.values[1]), float(arguments.values[2])
            except ValueError:
                raise DamageError(f"move-cluster offsets {arguments.values[1]} {arguments.values[2]} are not numbers in um")
            move_cluster(arguments.def_path, output, arguments.values[0], dx, dy)
            return 0
        if len(arguments.values) > 1:
            raise DamageError(f"{arguments.kind} takes at most a cluster number")
        number = arguments.values[0] if arguments.values else None
        if number is not None and not re.fullmatch(r"\d\d", number):
            raise DamageError(f"cluster {number} is not two digits")
        if number is None:
            regions, cells = survey(arguments.def_path)
            if not cells:
                raise DamageError("the DEF holds no spare cluster")
            number = default_cluster(regions, cells) if arguments.kind == "remove-cluster" else sorted(cells)[0]
        if arguments.kind == "remove-cluster":
            remove_cluster(arguments.def_path, output, number)
        elif arguments.kind == "float-input":
            float_input(arguments.def_path, output, number)
        else:
            _, (instance, pin) = tie_input(arguments.def_path, number)
            connect(arguments.def_path, output, instance, pin, logic_net(arguments.def_path))
    except (DamageError, OSError) as error:
        print(f"damage: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
