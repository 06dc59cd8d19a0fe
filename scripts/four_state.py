#!/usr/bin/env python3
"""Four-state reset simulation (Icarus) of a netlist: no control output unknown after each reset."""
import argparse
import collections
import os
import re

from check_common import (BUILD, PLATFORM, ROOT, CheckError, edited_copy, main, need, netlist_of, result, run,
                          synth_netlist)

LIMIT = 0
PHASES = ["power_up", "rst_sys_n", "rst_fab_n", "rst_reg_n", "all_three"]
OUTPUTS = ["reg_ack", "reg_err", "reg_irq", "mesh0_rx_credit", "mesh1_rx_credit", "mesh0_tx_valid", "mesh1_tx_valid",
           "mesh0_tx_vc", "mesh1_tx_vc", "fab0_req_ready", "fab1_req_ready", "fab0_rsp_valid", "fab1_rsp_valid",
           "fab0_rsp_type", "fab1_rsp_type", "fabr_down_valid", "fabr_down_type"]

# clk_fab period in ns of each simulation, at the fastest and the slowest fabric clock
FAB_PERIODS = {"350 MHz": 2.857, "20 MHz": 50.0}


def kit_models(folder):
    """The kit's RVT cell models with LVT and SLVT copies, each primitive once."""
    sources = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise CheckError("kit cell models not found")
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [m.group(0) for m in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)]
    models = folder / "asap7_cells.v"
    with open(models, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for vt in ("R", "L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) + "\n")
    return models


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="Verilog netlist or .odb (default: the synthesized netlist)")
    parser.add_argument("--edit", help="sed script applied to a copy of the netlist (fault runs)")
    parser.add_argument("--out", default=str(BUILD / "four_state"))
    parser.add_argument("--power-up-edges", type=int,
                        help="hold rst_sys_n at power-up for this many clk_fab and clk_reg edges after the third "
                             "clk_sys edge (fault runs, default: the bench's)")
    args = parser.parse_args()
    # a functional ECO names its final database here, since it has no synthesized netlist of its own layout
    layout = os.environ.get("FCA_FOUR_STATE_NETLIST")
    netlist = netlist_of(args.netlist or layout) if args.netlist or layout else synth_netlist()
    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    if args.edit:
        netlist = edited_copy(netlist, ROOT / args.edit, folder / "edited")

    models = kit_models(folder)
    bench = need(ROOT / "scripts" / "four_state_tb.v")
    macros = sorted((ROOT / "macros").glob("*.sv"))
    run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(folder / "four_state.vvp"),
         str(bench), str(netlist), *map(str, macros), str(models)], folder / "iverilog.log", 1800)
    plusargs = [] if args.power_up_edges is None else [f"+power_up_edges={args.power_up_edges}"]

    print(f"four_state: {netlist}")
    unknown = collections.defaultdict(collections.Counter)
    for clock, period in FAB_PERIODS.items():
        log = folder / f"vvp_{clock.replace(' ', '')}.log"
        text = run(["vvp", "-n", str(folder / "four_state.vvp"), f"+fab_period={period}", *plusargs], log, 3600)
        if "FOUR_STATE DONE" not in text:
            raise CheckError(f"simulation did not finish, see {log}")
        phases = re.findall(r"^PHASE (\S+) (\d+)", text, re.M)
        if [phase for phase, _ in phases] != [f"{name}_{step}" for name in PHASES for step in ("held", "released")]:
            raise CheckError(f"phases missing from {log}")
        for phase, count in phases:
            print(f"  clk_fab {clock}, {phase}: {count} unknown samples")
        for phase, output in re.findall(r"^UNKNOWN (\S+) (\S+)", text, re.M):
            unknown[output][f"{clock} {phase}"] += 1

    passed = True
    for output in OUTPUTS:
        phases_seen = ", ".join(f"{phase} {count}" for phase, count in unknown[output].items())
        if phases_seen:
            print(f"  {output} unknown in {phases_seen}")
        passed &= result(f"four_state.{output}", not unknown[output], sum(unknown[output].values()), LIMIT)
    return passed


if __name__ == "__main__":
    main("four_state", LIMIT, check)
