#!/usr/bin/env python3
# ==========================================================================
# final_design.py
# Generates the final revision's design.json from the base's
# ==========================================================================

import argparse
import json
import pathlib
import sys


def patched(paths, source, root):
    """Listed files in the patched copy. Files that the patches added go
    first, because a new package must be read ahead of its users."""
    listed = []
    for path in paths:
        copy = source / path
        if copy.is_file():
            listed.append(copy)
        elif pathlib.Path(path).is_file():
            print(f"final_design: {path} was removed by a patch", file=sys.stderr)
        else:
            raise FileNotFoundError(path)

    folders = sorted({pathlib.Path(path).parent for path in paths})
    added = []
    for folder in folders:
        for copy in sorted((source / folder).glob("*.sv")):
            if copy not in listed:
                added.append(copy)

    if not listed:
        raise FileNotFoundError(f"none of {paths[0]} and the rest in {source}")
    ordered = added + listed
    return [str(copy.relative_to(root)) if copy.is_relative_to(root) else str(copy) for copy in ordered]


def main():
    parser = argparse.ArgumentParser(description="Point design.json at the patched sources of the final revision.")
    parser.add_argument("design", help="the base revision's design.json")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("runs", nargs="*", help="bench runs that the final revision adds, as plusargs")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    source = pathlib.Path(args.source)
    if not source.is_absolute():
        source = root / source

    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        design["files"] = patched(design["files"], source, root)
        design["bench"]["files"] = patched(design["bench"]["files"], source, root)
        for run in args.runs:
            if run in design["bench"]["plusargs"]:
                raise ValueError(f"run {run} is already listed")
            design["bench"]["plusargs"].append(run)
        if len(design["bench"]["plusargs"]) > 12:
            raise ValueError("more than 12 bench runs")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  final_design: {error}", file=sys.stderr)
        return 1

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
