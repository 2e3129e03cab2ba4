#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--out", required=True, help="the patched copy, under the repository")
    args = parser.parse_args()

    # The copy is named from the repository root as the build folder is reached from it,
    # through its link if it is one.
    root = pathlib.Path(os.path.abspath(args.root))
    out = pathlib.Path(os.path.abspath(args.out))
    prefix = pathlib.Path(os.path.relpath(out, root)).as_posix()

    # COPY
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(root / folder, partial / folder)
    shutil.copy2(root / "design.json", partial / "design.json")

    # PATCHES
    # Every patch applies in name order, exactly: no fuzz, no reversed hunk taken as
    # applied, and a reject stops the copy.
    patches = sorted((root / "eco").glob("*.patch"), key=lambda path: path.name)
    if not patches:
        sys.exit(f"FAIL eco source: no patch in {root / 'eco'}")
    for patch in patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
             "--reject-file=-", "-d", str(partial), "-i", str(patch)],
            capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"FAIL eco source: {patch.name} does not apply")
        print(f"eco source: {patch.name} applied")

    # DESIGN FILE
    # The RTL and bench files are named by their copies; the spec and the model keep the
    # committed paths.
    design_path = partial / "design.json"
    design = json.loads(design_path.read_text())

    def moved(name):
        if not name.startswith(("rtl/", "tb/")):
            sys.exit(f"FAIL eco source: design.json names {name}, outside rtl/ and tb/")
        if not (partial / name).exists():
            sys.exit(f"FAIL eco source: design.json names {name}, which the patched copy lacks")
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench.get("inc", [])]
    bench["data"] = [moved(name) for name in bench.get("data", [])]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)
    print(f"eco source: {len(patches)} patches on rtl/, tb/ and design.json in {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
