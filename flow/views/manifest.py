#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return 0 if passed else 1


def expected(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.odb"]
    names += [f"{design}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    names += [f"{design}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--designs", nargs="+", required=True)
args = parser.parse_args()
out = Path(args.out)

# Every view of each level, and nothing else, with its size and checksum.
failed = 0
for design in args.designs:
    folder = out / design
    names = expected(design)
    present = sorted(path.name for path in folder.iterdir() if path.is_file()) if folder.is_dir() else []
    missing = [name for name in names if name not in present]
    extra = [name for name in present if name not in names and name != "MANIFEST.tsv"]
    empty = [name for name in names if name in present and (folder / name).stat().st_size == 0]
    if missing or extra or empty:
        failed |= verdict(f"views {design}", False, f"missing {missing or 'none'}, extra {extra or 'none'}, empty {empty or 'none'}")
        continue
    total = 0
    with (folder / "MANIFEST.tsv").open("w") as manifest:
        manifest.write("file\tbytes\tsha256\n")
        for name in names:
            size = (folder / name).stat().st_size
            total += size
            manifest.write(f"{name}\t{size}\t{digest(folder / name)}\n")
    failed |= verdict(f"views {design}", True, f"{len(names)} files, {total / 1e6:.1f} MB, listed in MANIFEST.tsv")
sys.exit(failed)
