#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EDGE = re.compile(r"([a-z_]\w*) (\d+) (\d+)((?: [a-z_]\w*=[01xz]+)+)")
END = re.compile(r"end (\d+)((?: [a-z_]\w*=\d+)+)")


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as trace:
            lines = trace.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise TraceError(f"{path} is not a text file")
    if not lines:
        raise TraceError(f"{path} is empty")

    edges = []
    last = {}
    names = {}
    end = None
    for number, line in enumerate(lines, 1):
        if end is not None:
            raise TraceError(f"{path} line {number}: text after the end line")
        match = EDGE.fullmatch(line)
        if match:
            clock, edge, time = match.group(1), int(match.group(2)), int(match.group(3))
            values = tuple(tuple(item.split("=")) for item in match.group(4).split())
            shape = tuple((name, len(value)) for name, value in values)
            if clock not in names:
                names[clock] = shape
                last[clock] = (-1, -1)
            if shape != names[clock]:
                raise TraceError(f"{path} line {number}: signals or widths differ from the first {clock} line")
            if edge != last[clock][0] + 1 or time <= last[clock][1]:
                raise TraceError(f"{path} line {number}: {clock} edge {edge} at {time} ps out of order")
            last[clock] = (edge, time)
            edges.append((time, clock, edge, values, number))
            continue
        match = END.fullmatch(line)
        if match:
            end = int(match.group(1))
            counts = dict(item.split("=") for item in match.group(2).split())
            seen = {clock: edge + 1 for clock, (edge, time) in last.items()}
            if {clock: int(count) for clock, count in counts.items() if int(count)} != seen:
                held = " ".join(f"{clock}={count}" for clock, count in seen.items())
                raise TraceError(f"{path} line {number}: the end line counts {match.group(2).strip()}, "
                                 f"the trace holds {held}")
            continue
        shown = line if len(line) <= 80 else line[:77] + "..."
        raise TraceError(f"{path} line {number}: cannot parse '{shown}'")
    if end is None:
        raise TraceError(f"{path} has no end line, so the run stopped early")
    if not edges:
        raise TraceError(f"{path} holds no clock edge")

    # edges of two clocks at the same time may be written in either order
    edges.sort(key=lambda record: (record[0], record[1]))
    return edges, end


def differing_bits(reference, revision):
    width = len(reference)
    bits = [width - 1 - index for index, (a, b) in enumerate(zip(reference, revision)) if a != b]
    shown = ", ".join(map(str, bits[:8])) + (", ..." if len(bits) > 8 else "")
    return f"{len(bits)} bit{'s' if len(bits) != 1 else ''} ({shown})"


def first_difference(reference, revision):
    time, clock, edge, values, number = reference
    other_time, other_clock, other_edge, other_values, other_number = revision
    place = f"line {number} of the reference, line {other_number} of the revision"
    if (clock, edge) != (other_clock, other_edge):
        return f"at {time} ps, {clock} edge {edge} against {other_clock} edge {other_edge} ({place})"
    where = f"{clock} edge {edge} at {time} ps"
    if time != other_time:
        return f"{where}, at {other_time} ps in the revision ({place})"
    if len(values) != len(other_values):
        return f"{where}: {len(values)} signals against {len(other_values)} ({place})"
    for (name, value), (other_name, other_value) in zip(values, other_values):
        if name != other_name or len(value) != len(other_value):
            return f"{where}: {name}[{len(value)}] against {other_name}[{len(other_value)}] ({place})"
        if value != other_value:
            lines = [f"{where}: {name} differs in {differing_bits(value, other_value)} ({place})"]
            if len(value) <= 64:
                lines += [f"  reference {value}", f"  revision  {other_value}"]
            return "\n".join(lines)
    return None


def main():
    parser = argparse.ArgumentParser(description="compares two traces of the block's outputs edge for edge")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--name", default="outputs")
    options = parser.parse_args()
    name = options.name

    try:
        reference, reference_end = read_trace(options.reference)
        revision, revision_end = read_trace(options.revision)
    except TraceError as error:
        print(f"{name}: {error}")
        print(f"{name}: fail")
        return 1

    counts = collections.Counter(record[1] for record in reference)
    clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
    print(f"{name}: reference {options.reference}, revision {options.revision}")
    print(f"{name}: {len(reference)} edges in the reference ({clocks}), {len(revision)} in the revision")

    first = None
    differing = 0
    for reference_edge, revision_edge in zip(reference, revision):
        difference = first_difference(reference_edge, revision_edge)
        if difference:
            differing += 1
            first = first or difference

    if first:
        print(f"{name}: first difference, {first}")
        print(f"{name}: {differing} of {min(len(reference), len(revision))} compared edges differ")
    if len(reference) != len(revision):
        shorter = "revision" if len(revision) < len(reference) else "reference"
        print(f"{name}: the {shorter} trace stops early, {len(reference)} edges in the reference, "
              f"{len(revision)} in the revision")
    elif reference_end != revision_end:
        print(f"{name}: the reference ends at {reference_end} ps, the revision at {revision_end} ps")

    if first or len(reference) != len(revision) or reference_end != revision_end:
        print(f"{name}: fail")
        return 1
    print(f"{name}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
