#!/usr/bin/env python3
"""Design JSON of the patched tree of revision 2."""
import argparse
import filecmp
import json
import sys
from pathlib import Path

# Sign-off reads every path of a design JSON from the project's root, wherever the JSON lies, and runs the bench
# there. So the sources of the tree get the tree's folder in front. The bench opens its case files by paths
# from the root, so bench.data keeps the root's folders, which must then equal the tree's. The specification and
# the flow settings are the released ones, shared by both revisions.


def prefixed(value, folder):
    if value is None:
        return None
    if isinstance(value, list):
        return [f"{folder}/{item}" for item in value]
    return f"{folder}/{value}"


def differences(first, second):
    """Paths of files that one folder holds and the other lacks or holds with other contents."""
    compared = filecmp.dircmp(first, second, ignore=[])
    found = [str(first / name) for name in compared.left_only + compared.right_only + compared.funny_files]
    _, mismatch, errors = filecmp.cmpfiles(first, second, compared.common_files, shallow=False)
    found += [str(first / name) for name in mismatch + errors]
    for name in compared.common_dirs:
        found += differences(first / name, second / name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched tree, relative to the project's root")
    parser.add_argument("out", help="the design JSON to write")
    args = parser.parse_args()
    tree = Path(args.tree)
    if tree.is_absolute():
        print(f"give the tree relative to the project's root, not {tree}")
        return 1

    # Read the tree's own design JSON
    design = json.loads((tree / "design.json").read_text())
    print(f"reading {tree / 'design.json'}: top {design['top']}, {len(design['files'])} RTL files")

    # Point the sources at the tree
    design["files"] = prefixed(design["files"], tree)
    design["inc"] = prefixed(design["inc"], tree)
    design["model"] = prefixed(design["model"], tree)
    design["bench"]["files"] = prefixed(design["bench"]["files"], tree)
    design["bench"]["inc"] = prefixed(design["bench"]["inc"], tree)
    design["flow"]["sdc"] = prefixed(design["flow"]["sdc"], tree)

    # Check that the bench's data in the root equals the tree's
    for folder in design["bench"]["data"]:
        root_side, tree_side = Path(folder), tree / folder
        if not root_side.is_dir() or not tree_side.is_dir():
            print(f"bench data {folder} is missing from the root or the tree")
            return 1
        changed = differences(root_side, tree_side)
        if changed:
            print(f"bench data {folder} differs between the root and the tree: {', '.join(changed[:5])}")
            return 1
        print(f"bench data {folder} is the same in the root and the tree")

    # Check that every named file exists
    named = design["files"] + design["bench"]["files"] + design["flow"]["sdc"] + [design["model"]]
    missing = [name for name in named if not Path(name).is_file()]
    if missing:
        print(f"files missing from the tree: {', '.join(missing)}")
        return 1

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
