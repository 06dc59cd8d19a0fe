#!/usr/bin/env python3
"""Hand-off power report: clock tree, registers, logic and macros under the bench's idle, partial and full load."""
import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_common  # noqa: E402
import power_ratio  # noqa: E402

# Fixed macro figures of the IR budget (doc/plan.rst), every macro counted as
# enabled. The fakeram Liberty's own power is only a placeholder.
MACRO_MW = {"fakeram_256x128": 7.0, "fakeram7_64x256": 5.0}
GROUPS = [("Clock", "clock tree"), ("Sequential", "registers"), ("Combinational", "logic")]
TABLE_ROW = r"^{}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$"


def group_mw(report, group):
    match = re.search(TABLE_ROW.format(group), report, re.M)
    if not match:
        raise check_common.CheckError(f"report_power printed no {group} row")
    return [float(value) * 1000.0 for value in match.groups()]


def macro_counts(netlist):
    text = Path(netlist).read_text()
    counts = {name: len(re.findall(rf"^\s*{name}\s+\S+\s*\(", text, re.M)) for name in MACRO_MW}
    if not all(counts.values()):
        raise check_common.CheckError(f"macros missing from {netlist}: {counts}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database, with its .sdc and .spef beside it")
    parser.add_argument("--work", required=True, help="folder for the netlist, the replay builds and the SAIF")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # power_ratio.py's replay, built in the hand-off's own folder
    work = Path(args.work).resolve()
    check_common.BUILD = work
    check_common.THREADS = args.threads
    power_ratio.BUILD = work
    power_ratio.THREADS = args.threads
    folder = work / "power_ratio"
    sys.argv = ["power_ratio.py", "--odb", str(Path(args.odb).resolve()), "--out", str(folder)]
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        ratios_met = power_ratio.check()
    print(printed.getvalue(), end="")

    windows = dict((name, (start, end)) for name, start, end in
                   re.findall(r"^  (\w+) \(test \S+\): (\d+) to (\d+) ns", printed.getvalue(), re.M))
    log = check_common.need(folder / "power.log").read_text()
    reports = dict(re.findall(r"^POWER_RUN (\S+)\n(.*?)(?=^POWER_RUN |\Z)", log, re.M | re.S))
    counts = macro_counts(work / "netlists" / (Path(args.odb).stem + ".v"))
    fixed_mw = sum(MACRO_MW[name] * count for name, count in counts.items())

    lines = [f"Power of sabie_fca at the typical corner (TT libraries, 0.70 V), final netlist with extracted parasitics",
             f"database {Path(args.odb).resolve()}",
             f"macros at their fixed figures: " + ", ".join(f"{count} x {name} at {MACRO_MW[name]:g} mW"
                                                          for name, count in counts.items()),
             ""]
    for name in power_ratio.RUNS:
        if name not in reports or name not in windows:
            raise check_common.CheckError(f"no power report for the {name} run in {folder / 'power.log'}")
        report = reports[name]
        annotated = re.search(r"^saif\s+(\d+)\s*\nunannotated\s+(\d+)", report, re.M)
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(annotated.group(2)))
        start, end = windows[name]
        lines.append(f"run {name}: bench window {start} to {end} ns, {share:.2f}% of pins annotated")
        lines.append(f"  {'group':<28}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  (mW)")
        total = 0.0
        for group, label in GROUPS:
            internal, switching, leakage, power = group_mw(report, group)
            total += power
            lines.append(f"  {label + ' (' + group + ')':<28}{internal:10.3f}{switching:11.3f}{leakage:10.3f}{power:10.3f}")
        liberty_macro = group_mw(report, "Macro")[3]
        total += fixed_mw
        lines.append(f"  {'macros (Macro), fixed':<28}{'':10}{'':11}{'':10}{fixed_mw:10.3f}")
        lines.append(f"  {'total':<28}{'':10}{'':11}{'':10}{total:10.3f}")
        lines.append(f"  macros by the fakeram Liberty, not counted: {liberty_macro:.3f} mW")
        lines.append("")
    lines.append(f"idle and partial standard-cell power against full load "
                 f"{'within' if ratios_met else 'outside'} the project's limits (power_ratio.py)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_power: {args.out}")


if __name__ == "__main__":
    try:
        main()
    except check_common.CheckError as error:
        print(f"handoff_power: {error}", file=sys.stderr)
        sys.exit(1)
