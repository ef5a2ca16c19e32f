#!/usr/bin/env python3
# Liberty copies with a cell delay derate built into their delay tables
#
# write_timing_model sets the constraints' derates aside while it writes a block's timing view, so the view
# of a block timed under set_timing_derate -cell_delay holds the underated delays. A copy of each library with
# its cell_rise and cell_fall tables multiplied by the late derate, read for late (max) analysis, and one
# multiplied by the early derate, read for early (min) analysis, give the same cell delays as the derate does.
# Transition tables, timing checks, limits and power are copied unchanged, as set_timing_derate -cell_delay
# leaves them. After writing, the copy is read again and every delay table compared with the source's.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from longlife_grade import DELAY_TABLES, HEADER, parse, scale_values, strip_comment, walk  # noqa: E402

# A scaled value may differ from the exact product by the six digits the copy is written with
RELATIVE_TOLERANCE = 1e-5


def derate_copy(source, target, factor, library_name, note):
    """Write the copy with every delay table scaled; return the number of tables scaled."""
    scaled = 0
    with open(target, "w") as out:
        for stack, physical, statement in walk(source):
            text = statement.strip()
            kind = stack[-1].kind if stack else ""
            header = HEADER.match(strip_comment(text))
            if header and header.group(1) == "library" and len(stack) == 1:
                out.write(f"/* {note} */\n")
                out.write(f"library ({library_name}) {{\n")
                continue
            if kind in DELAY_TABLES and text.startswith("values"):
                out.write(scale_values(statement, factor))
                scaled += 1
                continue
            out.writelines(physical)
    return scaled


def tables_of(root):
    """List (cell, pin, related pin, timing type, when, table kind, values) for every timing table."""
    found = []
    library = root.children[0]
    for cell in library.children:
        if cell.kind != "cell":
            continue
        stack = [(cell, [])]
        while stack:
            group, place = stack.pop()
            for child in group.children:
                if child.kind == "timing":
                    arc = (child.attribute("related_pin"), child.attribute("timing_type"), child.attribute("when"))
                    for table in child.children:
                        if "values" in table.tables:
                            found.append((cell.name, *place, *arc, table.kind, table.tables["values"]))
                else:
                    stack.append((child, place + [f"{child.kind}({child.name})"]))
    return found


def compare(source, target, factor):
    """List each table of the copy that is not the source's, scaled for a delay table and equal otherwise."""
    faults = []
    source_tables = tables_of(parse(source))
    target_tables = tables_of(parse(target))
    if len(source_tables) != len(target_tables):
        return [f"{target.name}: {len(target_tables)} timing tables, the source has {len(source_tables)}"]
    delay_tables = 0
    for before, after in zip(source_tables, target_tables):
        if before[:-1] != after[:-1]:
            faults.append(f"{target.name}: table {after[:-1]} stands where the source has {before[:-1]}")
            continue
        expected = factor if before[-2] in DELAY_TABLES else 1.0
        delay_tables += before[-2] in DELAY_TABLES
        if len(before[-1]) != len(after[-1]):
            faults.append(f"{target.name}: {before[:-1]} has {len(after[-1])} values, the source {len(before[-1])}")
            continue
        for old, new in zip(before[-1], after[-1]):
            if abs(new - old * expected) > RELATIVE_TOLERANCE * max(abs(old * expected), 1e-6):
                faults.append(f"{target.name}: {before[:-1]} holds {new} where {old} x {expected} is due")
                break
    if not delay_tables:
        faults.append(f"{source.name}: no cell_rise or cell_fall table")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty file with its cell delays derated.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--factor", type=float, required=True, help="multiplier of every cell_rise and cell_fall")
    parser.add_argument("--library", required=True, help="library name of the copy")
    parser.add_argument("--note", default="", help="comment written above the library group")
    parser.add_argument("--selftest", action="store_true",
                        help="also compare the source with itself, where the comparison must fail")
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        print(f"derate_liberty: FAIL {arguments.source} is not a file", file=sys.stderr)
        return 1
    if arguments.factor <= 0:
        print(f"derate_liberty: FAIL factor {arguments.factor} is not positive", file=sys.stderr)
        return 1
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    note = arguments.note or f"{arguments.source.name} with cell_rise and cell_fall times {arguments.factor:g}"
    scaled = derate_copy(arguments.source, arguments.target, arguments.factor, arguments.library, note)
    faults = compare(arguments.source, arguments.target, arguments.factor)
    if not scaled:
        faults.append(f"{arguments.source.name}: no delay table was scaled")
    if arguments.selftest and arguments.factor != 1.0:
        rejected = compare(arguments.source, arguments.source, arguments.factor)
        if rejected:
            print(f"derate_liberty: selftest: the underated source was rejected ({rejected[0]})", flush=True)
        else:
            faults.append(f"selftest: the comparison accepted the underated {arguments.source.name}")
    for fault in faults[:20]:
        print(f"derate_liberty: FAIL {fault}", file=sys.stderr)
    if faults:
        print(f"derate_liberty: FAIL, {len(faults)} faults in {arguments.target}", file=sys.stderr)
        return 1
    print(f"derate_liberty: {arguments.target.name}: {scaled} delay tables times {arguments.factor:g}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
