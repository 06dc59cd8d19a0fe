#!/usr/bin/env python3
"""Write the ECO's [frozen] except list and its goals into a sign-off configuration.

The names come from eco_patch.py's summary and listing: the gates that the patch
removes, the registers that it adds or moves to another clock, the added clock
gates with the buffer that eco_swfence.tcl gives each, the clock buffers that it
gives a register left alone on its net, and the registers swapped for a wider
cell that legalization moved, found in the start and final DEF, so it runs after
the layout. Those swapped registers are the only cells that the goals let move.
The goals allow repair a quarter more cells than the patch adds, and twice its
touched nets for the nets that repair and the router's retries add.
"""
import argparse
import json
import math
import re
import sys
from pathlib import Path


def placements(path, names):
    """Each named component's placement in a DEF, names compared without escapes."""
    wanted = {name.replace("\\", "") for name in names}
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \w+)", line)
            if match and match.group(1).replace("\\", "") in wanted:
                found[match.group(1).replace("\\", "")] = match.group(2)
    missing = wanted - set(found)
    if missing:
        sys.exit(f"frozen_table: {path} does not place {sorted(missing)[:3]}")
    return found


def except_names(summary, listing, moved):
    sections = listing.split("## cells removed")
    if len(sections) != 2:
        sys.exit("frozen_table: the listing has no section '## cells removed'")
    removed = re.findall(r"^(\S+)  \S+$", sections[1], re.M)
    if len(removed) != summary["cells_removed"]:
        sys.exit(f"frozen_table: the listing names {len(removed)} removed cells, the summary {summary['cells_removed']}")
    gates = summary["clock_gates_added"]
    names = removed + summary["registers_added"] + summary["registers_moved_to_another_clock"] + gates
    names += [gate + "_buffer" for gate in gates]
    names += moved + summary["clock_buffers_added"]
    return [name.replace("\\", "") for name in names]


def toml_list(names, width=116):
    lines = []
    line = " "
    for name in names:
        item = json.dumps(name)
        if len(line) + len(item) + 2 > width:
            lines.append(line.rstrip())
            line = " "
        line += " " + item + ","
    lines.append(line.rstrip().rstrip(","))
    return "except = [\n" + "\n".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", required=True, help="eco_patch.json")
    parser.add_argument("--listing", required=True, help="eco_patch.txt")
    parser.add_argument("--config", required=True, help="sign-off configuration to update in place")
    parser.add_argument("--start-def", required=True, help="the database that the ECO starts from, as DEF")
    parser.add_argument("--final-def", required=True, help="the ECO's final database, as DEF")
    options = parser.parse_args()

    summary = json.loads(Path(options.summary).read_text())
    listing = Path(options.listing).read_text()
    config = Path(options.config).read_text()

    # a swapped register keeps its name, so it is a change only where legalization moved it
    swapped = summary["registers_swapped"]
    start = placements(options.start_def, swapped)
    final = placements(options.final_def, swapped)
    moved = sorted(name for name in start if start[name] != final[name])
    names = except_names(summary, listing, moved)
    config, count = re.subn(r"^except = \[\n.*?^\]", lambda match: toml_list(names), config, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"frozen_table: {options.config} has {count} except lists, expected 1")

    buffers = len(summary["clock_gates_added"]) + len(summary["clock_buffers_added"])
    goals = {
        "cells_moved": len(moved),
        "cells_added": math.floor(1.25 * (summary["cells_added"] + buffers)),
        "cells_removed": summary["cells_removed"],
        "nets_rerouted": 2 * summary["nets_touched"],
    }
    for figure, limit in goals.items():
        pattern = rf'(figure = "{figure}"\nmax = )\d+'
        config, count = re.subn(pattern, lambda match: match.group(1) + str(limit), config)
        if count != 1:
            sys.exit(f"frozen_table: {options.config} has {count} goals for {figure}, expected 1")

    Path(options.config).write_text(config)
    print(f"frozen_table: {len(names)} names, goals " + ", ".join(f"{key} {value}" for key, value in goals.items()))


if __name__ == "__main__":
    main()
