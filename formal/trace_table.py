#!/usr/bin/env python3

import argparse
import sys


def read_vcd(path):
    scopes = []
    names = {}
    values = {}
    changes = []
    time = None
    with open(path) as vcd:
        tokens = iter(vcd.read().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            scopes.append(next(tokens))
        elif token == "$upscope":
            scopes.pop()
        elif token == "$var":
            next(tokens)
            next(tokens)
            code = next(tokens)
            name = next(tokens)
            following = next(tokens)
            if following != "$end":
                name += following
                next(tokens)
            names.setdefault(code, []).append(".".join(scopes[1:] + [name]))
        elif token.startswith("#"):
            if time is not None:
                changes.append((time, dict(values)))
            time = int(token[1:])
        elif token[0] in "01xz" and len(token) > 1 and token[1:] in names:
            values[token[1:]] = token[0]
        elif token[0] == "b":
            values[next(tokens)] = token[1:]
    if time is not None:
        changes.append((time, dict(values)))
    signals = {}
    for code, full_names in names.items():
        for name in full_names:
            signals[name] = code
    return signals, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+",
                        help="signal names, each with an optional 'rise:' or 'bits:' prefix and '=title' suffix")
    parser.add_argument("--from", dest="first", type=int, default=0)
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    arguments = parser.parse_args()

    signals, changes = read_vcd(arguments.vcd)
    columns = []
    for item in arguments.signals:
        name, _, title = item.partition("=")
        kind, _, name = name.rpartition(":")
        if name not in signals:
            matches = [signal for signal in signals if signal.endswith(name)]
            if len(matches) != 1:
                sys.exit(f"{name}: {len(matches)} matches")
            name = matches[0]
        columns.append((title or name.split(".")[-1], kind, signals[name]))

    # a rising edge is seen against the previous step
    rows = [["step"] + [title for title, _, _ in columns]]
    previous = {}
    # the trace writer puts a step every 10 time units and a clock marker between them
    for time, values in changes:
        step = time // 10
        if time % 10:
            continue
        row = [str(step)]
        for _, kind, code in columns:
            value = values.get(code, "x")
            if kind == "rise":
                row.append("rise" if value == "1" and previous.get(code) == "0" else "")
            elif kind == "bits" or len(value) < 5 or "x" in value:
                row.append(value)
            else:
                row.append(f"{int(value, 2):x}")
        previous = values
        if step >= arguments.first:
            rows.append(row)

    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    if arguments.rst:
        print(rule)
    for number, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if arguments.rst and number == 0:
            print(rule)
    if arguments.rst:
        print(rule)


if __name__ == "__main__":
    main()
