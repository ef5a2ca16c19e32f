#!/usr/bin/env python3
# Long-life derates written into an SDF file's delays
#
# write_timing_model sets the constraints' derates aside while it writes a block's timing view. The view's
# session therefore writes the block's computed delays as SDF (OpenSTA's write_sdf writes them without
# derates), this script multiplies each cell delay (IOPATH) and each wire delay (INTERCONNECT) by the
# derate that set_timing_derate would apply, the minimum of each triple by the early factor and the maximum
# by the late one, and the session reads the result back as annotated delays. Timing checks are left out,
# so that the library's setup and hold times stay computed from each transition, as set_timing_derate
# -cell_delay and -net_delay leave them (annotated from write_sdf's file, a hold time was 19 ps off). A
# delay line that does not have the form written by write_sdf stops the script. Two IOPATH lines between the
# same pins (two arc sets, as in an exclusive-or) are merged into one with the earliest minimum and the latest
# maximum: a reader applies a line to every arc between its pins, and a hold time was 110 ps optimistic
# where the second line overrode the first.

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DELAY_LINE = re.compile(r"^(\s*)\((IOPATH|INTERCONNECT) (\S+) (\S+)((?: \([^()]*\))+)\)\s*$")
VALUE = re.compile(r" \(([^()]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)\s*$')
NUMBER = re.compile(r"^-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?$")


class Factors:
    def __init__(self, cell, macro, net, macro_pattern):
        self.cell = cell
        self.macro = macro
        self.net = net
        self.macro_pattern = macro_pattern

    def of(self, kind, cell_type):
        if kind == "INTERCONNECT":
            return self.net
        if fnmatch.fnmatchcase(cell_type, self.macro_pattern):
            return self.macro
        return self.cell


def read_values(text):
    """Read ' (min::max)' triples and empty ' ()' (no such transition) into a list of (min, max) or None;
    return None when a value cannot be read or no value is given."""
    values = VALUE.findall(text)
    if "".join(f" ({value})" for value in values) != text:
        return None
    parsed = []
    for value in values:
        if value == "":
            parsed.append(None)
            continue
        parts = value.split(":")
        if len(parts) != 3 or parts[1] != "" or not NUMBER.match(parts[0]) or not NUMBER.match(parts[2]):
            return None
        parsed.append((float(parts[0]), float(parts[2])))
    if all(value is None for value in parsed):
        return None
    return parsed


def merge_values(lines):
    """Merge the values of several IOPATH lines between the same pins: the earliest minimum and the latest
    maximum of each transition. A single value stands for both transitions."""
    width = max(len(values) for values in lines)
    merged = []
    for index in range(width):
        present = [values[index if len(values) > 1 else 0] for values in lines]
        present = [value for value in present if value is not None]
        merged.append((min(value[0] for value in present), max(value[1] for value in present)) if present else None)
    return merged


def format_values(values, early, late):
    return "".join(" ()" if value is None else f" ({value[0] * early:.6f}::{value[1] * late:.6f})"
                   for value in values)


def derate_lines(lines, factors):
    """Return the derated lines and the count of each kind of delay line; raise ValueError on an unreadable
    one. OpenSTA writes one IOPATH line for each timing arc set, so a cell with two arc sets between the same
    pins (an exclusive-or, or a multiplexer's select) gets two lines, which a reader cannot tell apart; such
    lines are merged into one with the earliest minimum and the latest maximum, which times both arc sets
    pessimistically."""
    counts = {"IOPATH": 0, "INTERCONNECT": 0, "TIMINGCHECK": 0, "merged": 0}
    cell_type = None
    result = []
    depth = 0
    run = []

    def flush():
        groups = {}
        for indent, source, sink, values, run_type in run:
            groups.setdefault((source, sink), []).append((indent, values, run_type))
        for (source, sink), members in groups.items():
            indent, _, run_type = members[0]
            values = merge_values([member[1] for member in members])
            if len(members) > 1:
                counts["merged"] += 1
            early, late = factors.of("IOPATH", run_type)
            result.append(f"{indent}(IOPATH {source} {sink}{format_values(values, early, late)})\n")
        run.clear()

    for number, line in enumerate(lines, 1):
        if run and "(IOPATH" not in line:
            flush()
        # Leave out each TIMINGCHECK group, to the parenthesis that closes it
        if depth or line.lstrip().startswith("(TIMINGCHECK"):
            if not depth:
                counts["TIMINGCHECK"] += 1
            depth += line.count("(") - line.count(")")
            if depth < 0:
                raise ValueError(f"line {number} closes more than its TIMINGCHECK group: {line.strip()}")
            continue
        match = CELLTYPE.match(line)
        if match:
            cell_type = match.group(1)
        if "(IOPATH" not in line and "(INTERCONNECT" not in line:
            result.append(line)
            continue
        match = DELAY_LINE.match(line.rstrip("\n"))
        if not match:
            raise ValueError(f"line {number} cannot be read: {line.strip()}")
        indent, kind, source, sink, text = match.groups()
        if kind == "IOPATH" and cell_type is None:
            raise ValueError(f"line {number}: IOPATH outside a CELL with a CELLTYPE")
        values = read_values(text)
        if values is None:
            raise ValueError(f"line {number}: delays not in the form (min::max): {line.strip()}")
        counts[kind] += 1
        if kind == "IOPATH":
            run.append((indent, source, sink, values, cell_type))
            continue
        early, late = factors.of(kind, "")
        result.append(f"{indent}({kind} {source} {sink}{format_values(values, early, late)})\n")
    if run:
        flush()
    if depth:
        raise ValueError("the file ends inside a TIMINGCHECK group")
    return result, counts


def selftest():
    """Derate a small file and compare it with the expected text; an unreadable delay must be rejected."""
    factors = Factors((0.95, 1.13), (0.85, 1.23), (0.95, 1.05), "sky130_sram_*")
    sample = [
        ' (CELL\n', '  (CELLTYPE "top")\n', '    (INTERCONNECT a/X b/A (0.100000::0.200000))\n',
        ' (CELL\n', '  (CELLTYPE "sky130_fd_sc_hd__buf_1")\n',
        '    (IOPATH A X (1.000000::1.000000) (2.000000::2.000000))\n',
        '    (IOPATH RESET_B Q () (1.000000::1.000000))\n',
        '    (IOPATH S X (1.000000::1.000000) (3.000000::3.000000))\n',
        '    (IOPATH S X (2.000000::2.000000) (0.500000::0.500000))\n',
        '   (TIMINGCHECK\n', '    (HOLD (posedge D) (posedge CLK) (0.500000::0.500000))\n', '   )\n',
        ' (CELL\n', '  (CELLTYPE "sky130_sram_1kbyte_1rw1r_32x256_8")\n',
        '    (IOPATH clk0 dout0[0] (1.000000::1.000000))\n',
    ]
    expected = list(sample)
    expected[2] = '    (INTERCONNECT a/X b/A (0.095000::0.210000))\n'
    expected[5] = '    (IOPATH A X (0.950000::1.130000) (1.900000::2.260000))\n'
    expected[6] = '    (IOPATH RESET_B Q () (0.950000::1.130000))\n'
    expected[7] = '    (IOPATH S X (0.950000::2.260000) (0.475000::3.390000))\n'
    expected[14] = '    (IOPATH clk0 dout0[0] (0.850000::1.230000))\n'
    del expected[8:12]
    result, counts = derate_lines(sample, factors)
    faults = []
    if result != expected:
        faults.append("the sample was not derated as expected")
    if counts != {"IOPATH": 5, "INTERCONNECT": 1, "TIMINGCHECK": 1, "merged": 1}:
        faults.append(f"the sample's delay lines were counted as {counts}")
    for bad in ['    (IOPATH A X (1.0))\n', '    (IOPATH A X (1.0:1.0:1.0))\n', '    (INTERCONNECT a/X b/A (x::1.0))\n',
                '    (IOPATH A X () ())\n']:
        try:
            derate_lines(sample[:5] + [bad], factors)
            faults.append(f"an unreadable delay line was accepted: {bad.strip()}")
        except ValueError:
            pass
    return faults


def pair(text):
    early, late = (float(value) for value in text.split(","))
    return early, late


def main():
    parser = argparse.ArgumentParser(description="Write the long-life derates into an SDF file's delays.")
    parser.add_argument("source", type=Path, nargs="?")
    parser.add_argument("target", type=Path, nargs="?")
    parser.add_argument("--cell", type=pair, help="early,late factor of cell delays")
    parser.add_argument("--macro", type=pair, help="early,late factor of the macros' delays")
    parser.add_argument("--net", type=pair, help="early,late factor of wire delays")
    parser.add_argument("--macro-pattern", default="sky130_sram_*", help="cell types that take --macro")
    parser.add_argument("--selftest", action="store_true",
                        help="derate a small sample and confirm that unreadable delay lines are rejected")
    arguments = parser.parse_args()

    faults = selftest() if arguments.selftest else []
    for fault in faults:
        print(f"derate_sdf: FAIL selftest: {fault}", file=sys.stderr)
    if arguments.selftest and not faults:
        print("derate_sdf: selftest: the sample was derated as expected and four unreadable lines were rejected")
    if arguments.source is None:
        if not arguments.selftest:
            parser.error("name an SDF file, or give --selftest")
        return 1 if faults else 0
    if None in (arguments.target, arguments.cell, arguments.macro, arguments.net):
        parser.error("a source needs a target and the --cell, --macro and --net factors")
    if not arguments.source.is_file():
        print(f"derate_sdf: FAIL {arguments.source} is not a file", file=sys.stderr)
        return 1
    factors = Factors(arguments.cell, arguments.macro, arguments.net, arguments.macro_pattern)
    with open(arguments.source) as handle:
        lines = handle.readlines()
    try:
        result, counts = derate_lines(lines, factors)
    except ValueError as error:
        print(f"derate_sdf: FAIL {arguments.source.name}: {error}", file=sys.stderr)
        return 1
    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        print(f"derate_sdf: FAIL {arguments.source.name} holds {counts['IOPATH']} cell and "
              f"{counts['INTERCONNECT']} wire delays", file=sys.stderr)
        return 1
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.target, "w") as handle:
        handle.writelines(result)
    print(f"derate_sdf: {arguments.target.name}: {counts['IOPATH']} cell delays and {counts['INTERCONNECT']} wire "
          f"delays derated (cells {arguments.cell}, macros {arguments.macro}, wires {arguments.net}), "
          f"{counts['TIMINGCHECK']} timing check groups left out, {counts['merged']} pairs of arc sets between the "
          f"same pins merged", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
