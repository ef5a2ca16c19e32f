#!/usr/bin/env python3
# Compare two timing views of baq_rc written by write_timing_model, arc by arc
#
# For each arc kind (timing_type and table), the count of arcs found in both views and the median, least
# and greatest change (second view minus first, ns) of each arc's middle table value, then the clock tree
# path arcs of both views. Fails when a view holds no arc, when the two views hold different arcs, or when a
# timing group has no timing_type.

import argparse
import re
import statistics
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    """Return the index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("a group is not closed")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def arcs(path):
    """Map (pin, related pin, timing type, table) to the table's values."""
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = text[pin.end():group_end(text, pin.end())]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end())]
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not timing_type:
                raise ValueError(f"{path}: a timing group of pin {pin.group(1)} has no timing_type")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            for table in TABLES:
                values = re.search(table + r"\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", group, re.S)
                if values:
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                                     values.group(1))]
                    key = (pin.group(1), related.group(1) if related else "", timing_type.group(1), table)
                    found[key] = numbers
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two write_timing_model views arc by arc.")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        first = arcs(arguments.first)
        second = arcs(arguments.second)
    except ValueError as error:
        print(f"compare_views: FAIL {error}", file=sys.stderr)
        return 1
    if not first or not second:
        print("compare_views: FAIL a view holds no arc", file=sys.stderr)
        return 1
    if set(first) != set(second):
        print(f"compare_views: FAIL the views hold different arcs ({len(set(first) ^ set(second))} in one only)",
              file=sys.stderr)
        return 1
    changes = {}
    for key, values in first.items():
        other = second[key]
        changes.setdefault(key[2:], []).append(other[len(other) // 2] - values[len(values) // 2])
    print(f"{len(first)} arcs in both views; change of each arc's middle value, second minus first (ns)")
    print(f"{'timing_type':<22} {'table':<16} {'arcs':>5} {'median':>8} {'least':>8} {'greatest':>8}")
    for (timing_type, table), values in sorted(changes.items()):
        print(f"{timing_type:<22} {table:<16} {len(values):>5} {statistics.median(values):>8.3f} "
              f"{min(values):>8.3f} {max(values):>8.3f}")
    print("clock tree path arcs (ns): first, second")
    for key in sorted(first):
        if key[2].endswith("clock_tree_path"):
            print(f"{key[0]:<9} {key[2]:<20} {key[3]:<10} {first[key][0]:>8.3f} {second[key][0]:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
