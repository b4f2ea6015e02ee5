#!/usr/bin/env python3
"""ASAP7 run-time platform"""

import gzip
import shutil
import sys
from pathlib import Path

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBERTY = ("AO_{vt}_{corner}_nldm_211120.lib.gz",
           "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
           "OA_{vt}_{corner}_nldm_211120.lib.gz",
           "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
           "SEQ_{vt}_{corner}_nldm_220123.lib")
MACROS = ("fakeregfile_64x64", "fakeregfile_32x46")
WITHDRAWN = "fakeram7_64x256"
PLAIN = ("setRC.tcl", "rcx_patterns.rules", "openRoad/make_tracks.tcl",
         "KLayout/asap7.lyp", "drc/asap7.lydrc")


def copy(kit, name, out):
    source = kit / name
    target = out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target.with_suffix(""), "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)


def main():
    kit, out = Path(sys.argv[1]), Path(sys.argv[2])
    if not kit.is_dir():
        sys.exit(f"platform: no ASAP7 platform at {kit}")

    # Start from an empty folder so that no earlier view survives
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(f"platform: copying {kit} to {out}")

    # Copy the technology LEF and each flavour's cells
    copy(kit, "lef/asap7_tech_1x_201209.lef", out)
    for tag in FLAVOURS.values():
        copy(kit, f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef", out)
        copy(kit, f"gds/asap7sc7p5t_28_{tag}_220121a.gds", out)

    # Unpack the cell Liberty, which ABC cannot read compressed
    for vt in FLAVOURS:
        for corner in CORNERS:
            for pattern in LIBERTY:
                copy(kit, "lib/NLDM/asap7sc7p5t_" + pattern.format(vt=vt, corner=corner), out)

    # Copy the register files
    # The kit has one typical Liberty view of each and no GDS.
    for macro in MACROS:
        copy(kit, f"lef/{macro}.lef", out)
        copy(kit, f"lib/NLDM/{macro}.lib", out)

    # Copy layer RC, tracks, extraction rules and KLayout files
    for name in PLAIN:
        copy(kit, name, out)

    # Point the KLayout technology at the copied LEF
    # The kit's entry is relative to the ORFS flow folder and breaks anywhere else.
    tech = (kit / "KLayout/asap7.lyt").read_text()
    tech = tech.replace("./platforms/asap7/lef/asap7_tech_1x_201209.lef",
                        str((out / "lef/asap7_tech_1x_201209.lef").absolute()))
    (out / "KLayout/asap7.lyt").write_text(tech)

    # Refuse to finish if the withdrawn shape slipped in
    for path in sorted(out.rglob("*")):
        if path.is_file() and (WITHDRAWN in path.name or WITHDRAWN.encode() in path.read_bytes()):
            sys.exit(f"platform: {path} refers to the withdrawn macro {WITHDRAWN}")

    files = sorted(path for path in out.rglob("*") if path.is_file())
    print(f"platform: {len(files)} files, no {WITHDRAWN} view")
    (out / "platform.done").write_text("".join(f"{path.relative_to(out)}\n" for path in files))


if __name__ == "__main__":
    main()
