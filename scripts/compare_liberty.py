#!/usr/bin/env python3
"""Report the timing arcs that moved between two Liberty models of the macro

Reads both files' table templates and every pin's timing groups, and compares each arc's delay or constraint
tables at the index points that both tables share (the writer chooses the indices per release). Prints the number
of arcs, how many moved by more than the threshold, and the largest moves. An arc or table that one file lacks is
listed as missing. A file that cannot be parsed stops the report.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"compare_liberty: FAIL, {message}")
    sys.exit(1)


def group_body(text, start):
    """The text of a group from just after its '{' to its matching '}'"""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("a group is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = group_body(text, match.end())
        indices = [re.search(rf"index_{n}\s*\(([^)]*)\)", body) for n in (1, 2)]
        templates[match.group(1)] = [numbers(index.group(1)) if index else [0.0] for index in indices]
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        body = group_body(text, match.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = group_body(body, timing.end())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", group)
            for table in re.finditer(rf"\b({'|'.join(TABLES)})\s*\((\w*)\)\s*\{{", group):
                table_body = group_body(group, table.end())
                if table.group(2) not in ("", "scalar") and table.group(2) not in templates:
                    fail(f"{path}: pin {pin} uses an unknown template {table.group(2)}")
                index_1, index_2 = templates.get(table.group(2), [[0.0], [0.0]])
                for number, name in ((1, "index_1"), (2, "index_2")):
                    inline = re.search(rf"{name}\s*\(([^)]*)\)", table_body)
                    if inline and number == 1:
                        index_1 = numbers(inline.group(1))
                    elif inline:
                        index_2 = numbers(inline.group(1))
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    fail(f"{path}: pin {pin} has a {table.group(1)} table without values")
                values = numbers(values.group(1))
                if len(values) != len(index_1) * len(index_2):
                    fail(f"{path}: pin {pin} has a {table.group(1)} table of {len(values)} values for "
                         f"{len(index_1)} x {len(index_2)} indices")
                points = {(round(x, 4), round(y, 4)): values[a * len(index_2) + b]
                          for a, x in enumerate(index_1) for b, y in enumerate(index_2)}
                key = (pin, related.group(1).strip() if related else "", kind.group(1).strip() if kind else "",
                       table.group(1))
                arcs[key] = points
    if not arcs:
        fail(f"{path} holds no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the earlier release's Liberty file")
    parser.add_argument("new", help="the later release's Liberty file")
    parser.add_argument("--threshold", type=float, default=2.0, help="a move worth listing, in the file's time unit")
    parser.add_argument("--show", type=int, default=15, help="how many of the largest moves to print")
    args = parser.parse_args()

    old, new = parse(args.old), parse(args.new)
    moves = []
    missing = sorted(set(old) ^ set(new))
    for key in sorted(set(old) & set(new)):
        common = set(old[key]) & set(new[key])
        if not common:
            missing.append(key)
            continue
        moves.append((max(new[key][point] - old[key][point] for point in common),
                      min(new[key][point] - old[key][point] for point in common), key))
    moved = [move for move in moves if max(abs(move[0]), abs(move[1])) > args.threshold]
    moved.sort(key=lambda move: -max(abs(move[0]), abs(move[1])))
    print(f"compare_liberty: {len(moves)} arcs in both, {len(moved)} moved by more than {args.threshold:g}, "
          f"{len(missing)} in one file only")
    for largest, smallest, (pin, related, kind, table) in moved[:args.show]:
        print(f"  {pin:22s} {related:10s} {kind:16s} {table:16s} {smallest:+9.2f} to {largest:+9.2f}")
    for key in missing[:args.show]:
        print(f"  in one file only: {' '.join(key)}")


if __name__ == "__main__":
    main()
