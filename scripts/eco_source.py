#!/usr/bin/env python3
"""Copy the sources that an ECO patches, apply its patches, and write the copy's design file."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "tests", "sim", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, below the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # PATCHES
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or list(out.rglob("*.rej")):
            print(result.stderr, end="")
            sys.exit(f"eco_source: {patch} does not apply")

    # DESIGN FILE
    # Paths stay relative to the project root, so that sign-off reads the patched copy.
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    for path in design["files"] + bench["files"]:
        if not Path(path).is_file():
            sys.exit(f"eco_source: {path} is missing after the patches")
    (out.parent / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO SOURCES {out}: {len(args.patches)} patches applied, design file {out.parent / 'design.json'}")


if __name__ == "__main__":
    main()
