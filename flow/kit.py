#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
KEPT_METALS = {f"M{n}" for n in range(1, 8)}
CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "RVT", "SLVT")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ("fakeram_256x64",)


def lef_blocks(text):
    """Split a LEF into top-level statements, each a (kind, name, text) tuple."""
    lines = text.splitlines(keepends=True)
    blocks = []
    index = 0
    opener = re.compile(r"^(LAYER|VIA|VIARULE|SITE|MACRO|PROPERTYDEFINITIONS|UNITS|SPACING|NONDEFAULTRULE)\b\s*(\S*)")
    while index < len(lines):
        match = opener.match(lines[index])
        if not match:
            blocks.append(("text", "", lines[index]))
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = re.compile(r"^\s*END\s+" + re.escape(name if name else kind) + r"\s*$")
        stop = index + 1
        while stop < len(lines) and not end.match(lines[stop]):
            stop += 1
        if stop == len(lines):
            sys.exit(f"kit: no END for {kind} {name}")
        blocks.append((kind, name, "".join(lines[index:stop + 1])))
        index = stop + 1
    return blocks


def layers_named(block_text):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block_text, re.MULTILINE))


def reduce_tech(source, target):
    kept = []
    dropped = []
    for kind, name, body in lef_blocks(source.read_text()):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
        elif kind in ("VIA", "VIARULE") and layers_named(body) & REMOVED_LAYERS:
            dropped.append(f"{kind} {name}")
        else:
            kept.append(body)
    text = "".join(kept)

    # nothing above M7 may remain
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.MULTILINE)
    extra = sorted(set(routing) - KEPT_METALS)
    words = set(re.findall(r"\b(\w+)\b", re.sub(r"#.*", "", text)))
    leftover = sorted(words & REMOVED_LAYERS)
    if extra or leftover or set(routing) != KEPT_METALS:
        sys.exit(f"kit: reduced stack is wrong: routing {routing}, leftover names {leftover}")
    target.write_text(text)
    print(f"kit: {target} keeps routing layers {' '.join(routing)}")
    print(f"kit: dropped {', '.join(dropped)}")


def reduce_lines(source, target, pattern):
    lines = source.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    target.write_text("".join(kept))
    print(f"kit: {target} drops {len(lines) - len(kept)} lines above M7")


def copy_liberty(lib_dir, target_dir):
    count = 0
    for path in sorted(lib_dir.iterdir()):
        name = path.name
        wanted = any(name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib")
                     for group, date in GROUPS.items() for vt in VTS for corner in CORNERS)
        if not wanted or "FAKE" in name:
            continue
        target = target_dir / name.removesuffix(".gz")
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as packed, open(target, "wb") as plain:
                shutil.copyfileobj(packed, plain)
        else:
            shutil.copyfile(path, target)
        count += 1
    if count != len(GROUPS) * len(VTS) * len(CORNERS):
        sys.exit(f"kit: found {count} Liberty files, expected {len(GROUPS) * len(VTS) * len(CORNERS)}")
    print(f"kit: {count} Liberty files in {target_dir}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    platform = args.platform
    out = args.out
    (out / "lib").mkdir(parents=True, exist_ok=True)
    (out / "lef").mkdir(parents=True, exist_ok=True)

    reduce_tech(platform / "lef" / "asap7_tech_1x_201209.lef", out / "lef" / "tech_m7.lef")
    # Extraction reads the whole stack: with it cut at M7, the pattern rules, which know nine metals, gave the
    # same wires 1 to 4% less capacitance than sign-off's extraction of the same layout.
    shutil.copyfile(platform / "lef" / "asap7_tech_1x_201209.lef", out / "lef" / "tech_extract.lef")
    for vt in ("L", "R", "SL"):
        shutil.copyfile(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef",
                        out / "lef" / f"cells_{vt.lower()}vt.lef")
    for macro in MACROS:
        shutil.copyfile(platform / "lef" / f"{macro}.lef", out / "lef" / f"{macro}.lef")
        shutil.copyfile(platform / "lib" / "NLDM" / f"{macro}.lib", out / "lib" / f"{macro}.lib")
    copy_liberty(platform / "lib" / "NLDM", out / "lib")

    reduce_lines(platform / "setRC.tcl", out / "set_rc.tcl", r"-(layer|via)\s+(M8|M9|V7|V8|V9)\b")
    reduce_lines(platform / "openRoad" / "make_tracks.tcl", out / "tracks.tcl", r"^make_tracks\s+(Pad|M8|M9)\b")
    shutil.copyfile(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    for vt in ("L", "R", "SL"):
        shutil.copyfile(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds", out / f"cells_{vt.lower()}vt.gds")


if __name__ == "__main__":
    main()
