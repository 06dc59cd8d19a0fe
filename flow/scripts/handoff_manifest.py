#!/usr/bin/env python3
"""Manifest of the hand-off views: commit, run, source database and digest of every file."""
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MANIFEST = "sabie_fca_manifest.json"
CORNERS = ["slow", "fast", "typical"]
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], check=True, capture_output=True,
                          text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True, help="folder with the kit file lists of the hand-off sessions")
    parser.add_argument("--results", required=True, help="the ECO's results folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--rcx-rules", required=True)
    args = parser.parse_args()
    handoff, work, results = Path(args.handoff), Path(args.work), Path(args.results)

    sources = {name: results / name for name in ("6_final.odb", "6_final.sdc", "6_final.spef", "6_final.gds")}
    for path in sources.values():
        if not path.is_file():
            sys.exit(f"handoff_manifest: missing {path}")

    # One SPEF serves every corner only while the extraction rules hold one model
    models = len(re.findall(r"^DensityModel\s", Path(args.rcx_rules).read_text(), re.M))
    if models != 1:
        sys.exit(f"handoff_manifest: {args.rcx_rules} holds {models} extraction models; extract each corner")

    database = ["6_final.odb"]
    extracted = ["6_final.odb", "6_final.spef"]
    views = {
        "sabie_fca.gds": ("GDS, streamed by the flow with the platform's layer map", ["6_final.gds"]),
        "sabie_fca.lef": ("abstract LEF: pins, obstructions on M1 to M9, VDD and VSS on the M9 bump pads", database),
        "sabie_fca.v": ("netlist without physical-only cells", database),
        "sabie_fca_lvs.v": ("netlist with fillers, taps and supply connections, for LVS", database),
        "sabie_fca.spef": ("parasitics of the final report's extraction, one RC model for every corner",
                           ["6_final.spef"]),
        "sabie_fca_power.rpt": ("power at the typical corner under the bench's idle, partial and workload runs",
                                ["6_final.odb", "6_final.sdc", "6_final.spef"]),
    }
    for corner in CORNERS:
        views[f"sabie_fca_{corner}.lib"] = (f"Liberty timing model at the {corner} corner", extracted)
    for mode in MODES:
        views[f"sabie_fca_{mode}.sdc"] = (f"constraints of mode {mode}, reference registers measured on the layout",
                                          extracted)

    present = {path.name for path in handoff.iterdir() if path.name != MANIFEST}
    if present != set(views):
        sys.exit(f"handoff_manifest: missing {sorted(set(views) - present)}, unlisted {sorted(present - set(views))}")

    lefs = (work / "lef.txt").read_text().split()
    kit = {"tech_lef": lefs[0], "cell_lefs": lefs[1:]}
    corners = {}
    for corner in CORNERS:
        corners[corner] = {"liberty": (work / f"liberty_{corner}.txt").read_text().split(),
                           "model": f"sabie_fca_{corner}.lib", "spef": "sabie_fca.spef"}

    manifest = {
        "block": "sabie_fca",
        "commit": git("rev-parse", "HEAD"),
        "uncommitted_changes": bool(git("status", "--porcelain", "--untracked-files=no")),
        "run": args.run,
        "sources": {name: {"path": str(path.resolve()), "sha256": sha256(path)} for name, path in sources.items()},
        "views": {name: {"contents": contents, "from": source, "sha256": sha256(handoff / name)}
                  for name, (contents, source) in sorted(views.items())},
        "corners": corners,
        "modes": {mode: f"sabie_fca_{mode}.sdc" for mode in MODES},
        "kit": kit,
        "notes": [
            "Each Liberty model was written in a session with its own corner alone, from the flow's constraints "
            "(functional periods, scan_en free) without driving cells, port delays, loads or derates, so it holds "
            "the arcs of both modes. scan_en has no setup arc, since those constraints leave its setup out.",
            "write_timing_model gives one clock-to-output value, the latest, which the top also uses for hold.",
            "The models carry the block's clock tree latency as min and max clock_tree_path arcs on its clock pins, "
            "and their clock-to-output and setup arcs count from the clock pins. The top times them with "
            "propagated clocks: with ideal clocks OpenSTA takes that latency off the arcs again.",
            f"The platform's extraction rules ({args.rcx_rules}) hold one RC model, so sabie_fca.spef is the "
            "extraction of every corner.",
            "The SDC files hold each port delay with -reference_pin on a register clock pin inside the block, "
            "picked on this layout; the top reads them with the netlist and SPEF.",
            "The kit has no layout for the fakeram macros, so their cells in the GDS are empty and the SRAM layout "
            "is merged at the top.",
        ],
    }
    (handoff / MANIFEST).write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff_manifest: {handoff / MANIFEST}, {len(views)} views, commit {manifest['commit'][:10]}, "
          f"run {args.run}")


if __name__ == "__main__":
    main()
