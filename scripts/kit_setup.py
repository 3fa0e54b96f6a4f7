#!/usr/bin/env python3
"""Run-time view of the ASAP7 kit in build/kit, without the macros that the memory release withdrew."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = {"fakeram7_256x256"}

VTS = ("L", "R", "SL")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def lef_macros(path):
    names = []
    blocks = []
    current = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            current = words[1]
            names.append(current)
        elif current and words[:2] == ["CLASS", "BLOCK"]:
            blocks.append(current)
    return names, blocks


def liberty_cells(path):
    text = path.read_text(errors="replace")
    return re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)


def std_libs(lib_dir, corner):
    found = []
    for vt in VTS:
        for group in GROUPS:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{corner}_nldm_*.lib*"))
            # the SIMPLE RVT FF set has two dates; the older one matches the other groups
            if len(matches) > 1:
                matches = [m for m in matches if "_211120" in m.name or "_220123" in m.name or "_220122" in m.name]
            if len(matches) != 1:
                sys.exit(f"kit_setup: expected one {group} {vt} {corner} library in {lib_dir}, found {len(matches)}")
            found.append(matches[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    out = Path(args.out)
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        sys.exit(f"kit_setup: no kit at {platform}")

    # macros by their LEF
    macros = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        names, blocks = lef_macros(lef)
        for name in blocks:
            macros[name] = lef
    kept = sorted(name for name in macros if name not in WITHDRAWN)
    missing = sorted(WITHDRAWN - set(macros))
    if missing:
        print(f"kit_setup: note: the kit has no {', '.join(missing)}")

    # fresh view
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()

    lefs = []
    libs = []
    for name in kept:
        lef = macros[name]
        names, _ = lef_macros(lef)
        if set(names) & WITHDRAWN:
            sys.exit(f"kit_setup: {lef.name} also defines a withdrawn macro")
        lib = lib_dir / f"{name}.lib"
        if not lib.is_file():
            sys.exit(f"kit_setup: {name} has a LEF but no Liberty file")
        cells = liberty_cells(lib)
        if cells != [name]:
            sys.exit(f"kit_setup: {lib.name} holds cells {cells}, expected only {name}")
        lefs.append(shutil.copy(lef, out / "lef" / lef.name))
        libs.append(shutil.copy(lib, out / "lib" / lib.name))

    # nothing withdrawn may remain under any name
    for path in (out / "lef").iterdir():
        names, _ = lef_macros(path)
        if set(names) & WITHDRAWN:
            sys.exit(f"kit_setup: withdrawn macro in {path}")
    for path in (out / "lib").iterdir():
        if set(liberty_cells(path)) & WITHDRAWN:
            sys.exit(f"kit_setup: withdrawn macro in {path}")

    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    for path in [tech_lef] + cell_lefs:
        if not path.is_file():
            sys.exit(f"kit_setup: missing {path}")

    lines = [
        f"KIT_PLATFORM := {platform}",
        f"KIT_TECH_LEF := {tech_lef}",
        f"KIT_CELL_LEFS := {' '.join(str(p) for p in cell_lefs)}",
        f"KIT_MACROS := {' '.join(kept)}",
        f"KIT_MACRO_LEFS := {' '.join(os.path.abspath(p) for p in lefs)}",
        f"KIT_MACRO_LIBS := {' '.join(os.path.abspath(p) for p in libs)}",
    ]
    for corner in ("SS", "TT", "FF"):
        lines.append(f"KIT_LIBS_{corner} := {' '.join(str(p) for p in std_libs(lib_dir, corner))}")
    (out / "kit.mk").write_text("\n".join(lines) + "\n")
    (out / "macros.txt").write_text("\n".join(kept) + "\n")
    print(f"kit_setup: {len(kept)} macros in {out}, withdrawn: {', '.join(sorted(WITHDRAWN))}")


if __name__ == "__main__":
    main()
