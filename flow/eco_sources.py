#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_sources.py : patched copy of the design and testbench sources
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for source in args.sources:
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    # A patch that does not apply exactly stops the build.
    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch",
                                     "--fuzz=0", "-d", str(out)],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_sources: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco_sources: applied {patch}")

    # The copy's design.json names the copied files, from the project root.
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())

    def moved(name):
        path = out / name
        if not path.exists():
            sys.exit(f"eco_sources: design.json names {name}, which the copy lacks")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(name) for name in bench["files"]]
        bench["inc"] = [moved(name) for name in bench.get("inc") or []]
    design_path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
