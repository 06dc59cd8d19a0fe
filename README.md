# Sabie-FCA

Sabie-FCA is a coherent adapter tile between an embedded-FPGA region and the SoC mesh. It has two memory ports and a
register block. Each port is a 16 KB, 4-way proxy cache with 64-byte lines that joins the mesh's directory MESI
protocol at 1 GHz, with a fully associative TLB in front of it, a credit-based mesh interface with three virtual
channels, and dual-clock FIFOs to the fabric behind it. The register block gives the SoC a four-phase register port
into shadow registers in the system clock, forwards soft-register accesses to the fabric, and fences a misbehaving
fabric while the caches keep answering snoops. The behaviour follows "Duet: Creating Harmony between Processors and
Embedded FPGAs", sections II-B to II-F.

The tile is implemented flat in ASAP7 as one level, `sabie_fca`, with ten SRAM macros: per port four
`fakeram_256x128` data macros (one per way) and one `fakeram7_64x256` tag macro.

<img src="runs/2026-12-22-clean-route.png" width="480" alt="sabie_fca routed clean, run clean-route">

## Status

The design is **not signed off**. RTL freeze is declared at commit 1807e81, whose synthesized netlist sets the
outline: die 258.660 x 199.530 um (51,610 um2), core 256.500 x 197.370 um at 54% starting utilization
(`flow/outline.mk`). Four RTL changes followed the freeze, each for a failing result:

| Commit | Change | Result that asked for it |
|---|---|---|
| b58cca4 | the dual-clock FIFOs hold their reset requests high during `rst_sys_n` | four-state check: 12 of 17 control outputs unknown after reset |
| 6d613d1 | the port request FIFOs have a registered head, so the TLB compare starts from flops | setup repair after the tree stalled at -70.4 ps on `u_port0.u_tlb.s1_allowed`, a 913 ps path (run `sram-measured`) |
| 415482b | the mesh buffers, the TLB table and the response FIFO's storage sit behind the port root gates | `scripts/power_ratio.py`: idle at 25.4% of full load (limit 15%), run `clean-route` |
| e45f6de | a system reset raises a dual-clock FIFO's reset request only once the old acknowledge has fallen | bench `test=reset_sys`: stale and repeated TO_CPU words after close `rst_sys_n` pairs (6 of 53 pairs) |

The last two changes came after run `clean-route` and have not been through the flow yet. On their RTL, bench,
coverage and mutants pass (27 of 30), and in synthesis the flops on the free-running clock fall from 10,091 to
1,127. The layout figures below are those of the RTL of commit 6d613d1.

Run `clean-route` (RTL of commit 6d613d1, flow of commit 726ffe5, recorded in `runs/2026-12-22-clean-route.rst`)
took the design from an empty build folder to a GDS in 1 h 40 min on 8 threads, with detailed routing at 0
violations, and ran `signoff` on every check in both modes and the own checks on that layout, from the checkout at
commit 406b402. The sign-off record
`runs/signoff.csv` comes from that run. The ECO stage did not complete on it in time for sign-off (four runs
stopped in routing or on a script error, each fixed since, commit e8b69f2), so sign-off read the routed database
before the ECO. A fifth ECO run, after sign-off, routed its changes to 0 violations; sign-off has not read it.

Closed: the specification and models, the RTL and its bench, coverage and mutants in CI, the constraints for `func`
and `shift`, the flow from synthesis to GDS with a stage target each, and on the layout of run `clean-route` every
`signoff` check but two: lock, design, bench, coverage, mutants, gate-level simulation, equivalence (with
`scan_en` = 0), structure, crossings, size, placement, macros, grid, routing, DRC (on 104 of 520 windows), LVS,
power, IR drop, parasitics, corners, electrical, the RTL comparison (24 of 74,566 points rest on random cycles),
sdc, constrained, exceptions, goals and record. The own checks for SLVT share, clock gating, macro enables,
four-state outputs and scan flush pass on that layout.

Open, each listed in `signoff/pending` with its figure:

* timing: setup -87.2 ps in `func` at the slow corner (628 endpoints) and hold -21.9 ps (2 endpoints, from
  `scan_in[5]`), because the ECO did not complete; its own repair on that database reached +0.04 ps setup and
  +5.0 ps hold before routing;
* clocks: clock slew 68.5 ps at the typical corner (limit 60 ps) on 18 clock pins, all on one long leaf of a
  store-buffer clock gate in port 1;
* standard-cell power in idle (25.4% of full load, limit 15%) and partial load (63.8%, limit 60%): the clock tree
  above 749 closed leaf gates and 565 free-running registers run in idle, which an RTL change to the clock gating
  would address (run `cts-leaf`);
* the layout of the RTL of commits 415482b and e45f6de: the flow, the layout checks and the own checks on the
  layout have not run on it;
* `make signoff` has not yet run to its end in one piece, since the ECO stage stopped.

The figures below come from run `clean-route` (RTL of commit 6d613d1, flow of commit 726ffe5) unless the source
names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_sys period, setup at the slow corner | 1.000 ns, slack >= 0 | -87.2 ps WNS, -26.1 ns TNS (open; no ECO) | `signoff` timing, extracted layout of run `clean-route` |
| hold at every corner | slack >= 0 | -21.9 ps WNS at the slow corner, -14.6 ps at the fast one (open) | `signoff` timing, same layout |
| hit throughput per port | 1000 beats per 1000 fabric cycles | 1000 | bench `test=workload`, RTL |
| snoop answer, mesh pin to mesh pin | at most 8 clk_sys cycles | 7 | bench `test=snoop`, RTL, fabric clocks 350 to 20 MHz |
| SLVT cells | at most 25% | 5.3% | `scripts/slvt_share.py`, final netlist of run `clean-route` |
| static IR drop | at most 2.4% | `signoff` ir passes; the flow's own grid analysis read 10.8 mV worst drop | run `clean-route` |
| idle standard-cell power | at most 15% of full load | 25.4% (open) | `scripts/power_ratio.py`, extracted layout of run `clean-route` |
| partial-load standard-cell power | at most 60% of full load | 63.8% (open) | `scripts/power_ratio.py`, same layout |
| flops behind clock gates | at least 90% | 95.2% | `scripts/gated_share.py`, synthesized and final netlists of run `clean-route` |
| macro enables in idle | under 1% of cycles each | 0.20% tag, 0.00% data | `scripts/macro_enables.py`, RTL idle run, commit 6d613d1 |
| control outputs known after each reset (four-state) | none unknown | 0 of 17 unknown (12 of 17 before commit b58cca4) | `scripts/four_state.py`, synthesized netlist of run `clean-route` |
| scan flush through every chain | no mismatch | 16 chains, no mismatch | `scripts/scan_flush.py`, final netlist of run `clean-route` |
| macro area | at least 14,348 um2 | 14,348 um2 (ten macros) | run `tlb8-placement` |
| cells | about 50,000 planned, 100,000 ceiling | 99,053 standard cells, 16,441 um2 | `signoff` and `scripts/slvt_share.py`, run `clean-route` |
| line and branch coverage | at least 90% | 98.9% lines, 98.3% branches | `signoff` coverage, run `clean-route` |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | `signoff` mutants, run `clean-route` |

The cell count is far above the first estimate of 50,000, because the FIFOs and mesh buffers hold about 24,500
flip-flops. `TLB_ENTRIES` is set to 8, the nearest accepted size (`doc/plan.rst` gives the numbers). From the freeze
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file; `rtl/lib/` holds the clock gate, synchronizers, dual-clock FIFO and SRAM wrappers |
| `macros/` | our own behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench (twelve runs) |
| `model/` | the Murphi models of the messages and the port pipeline, and the Python reference model |
| `tests/cases/` | vectors and model counterexamples that the bench runs |
| `flow/` | ORFS configuration, SDC by mode (`func`, `shift`) and the flow hooks (synthesis, floorplan, pins, macros, power grid, scan, clock tree, ECO, hand-off views) |
| `signoff/` | the sign-off configuration, the specification's locked limits and `signoff/pending` |
| `scripts/` | the project's own checks and their summary |
| `doc/` | the specification (`plan.rst`, `interface.rst`), integration notes, design review, models and verification plan |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools: `signoff` (the sign-off command, which the project needs and which judges every build), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and rumur (Debian package `rumur`)
for the protocol models. `build/` holds everything generated.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, beside the flow through global placement, the placement and floorplan checks and `signoff --early` on the placed database |
| `make function` | `signoff run signoff/sabie_fca.toml --only lock,design,bench,coverage,mutants` |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-finish` | the flow up to each stage (`FLOW_THREADS`, default 8; detailed routing takes `FLOW_ROUTE_THREADS` and extra ORFS settings from `FLOW_ROUTE_ARGS`); a stage runs again only when the content of its inputs or its command changes |
| `make flow-eco` | setup and hold repair on the routed database, written as the `eco` variant that sign-off reads |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SDC and a Liberty model per corner in `build/handoff/` |
| `make signoff` | everything from the RTL to the hand-off views, then the own checks beside `signoff run` on every check in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make flow-ir` | static IR estimate of the grid at the floorplan |
| `flow/scripts/route_probe.sh DB 'x0 y0 x1 y1' DIR` | detailed routing of one window of a database, to judge a routing change in minutes |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure (about 45 minutes), then a summary that fails on any miss that `signoff/pending` does not list; `make checks-faults` shows each check and the summary failing on a bad input |

`build/` may be a link to a cache folder. A clean checkout with the same results there reruns nothing, since each
stage compares the content of its inputs with a stamp in `build/flow/stamps/`.
