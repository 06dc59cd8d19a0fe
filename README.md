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

<img src="runs/2026-12-22-full-signoff.png" width="480" alt="sabie_fca after the ECO, run full-signoff">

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

Run `full-signoff` (RTL of commit e45f6de, recorded in `runs/2026-12-22-full-signoff.rst`) is one `make signoff`
from an empty build folder: the flow of commit 2a504ff to a clean route and GDS, the ECO of commit 00e4f70, the
hand-off views, and `signoff` on every check in both modes beside the own checks, in 3 h 01 min on 8 threads. A
second `make signoff` then reran only the ECO, with commit 70b3e3d, the hand-off views and the checks, from the
checkout at commit 6322464. The figures below and `runs/signoff.csv` come from that second sign-off unless the
source names another run.

Closed: the specification and models, the RTL and its bench, coverage and mutants in CI, the constraints for `func`
and `shift`, the flow from synthesis to GDS and hand-off views with a stage target each, and on the layout after
the second ECO these `signoff` checks: lock, design, bench, coverage, mutants, gate-level simulation, equivalence
(with `scan_en` = 0), structure, crossings, size, placement, macros, grid, routing, DRC (on 104 of 520 windows),
LVS, power, IR drop, parasitics, corners, the RTL comparison, sdc, constrained, exceptions and goals; hold at
every corner and clock slew pass there too. The own checks for SLVT share, clock gating, macro enables,
four-state outputs, scan flush and the idle and partial-load power pass on that layout.

Open, each listed in `signoff/pending` with its figure:

* timing: setup -35.4 ps in `func` at the slow corner (219 endpoints, -2.90 ns); the ECO's own repair stopped at
  -1.4 ps;
* electrical: slew 333.4 ps at the slow corner (limit 320 ps) on 29 loads of a gate that the ECO's setup repair
  cloned, since the ECO runs no slew repair after it;
* clocks: port skew 72.6 ps at the slow corner (limit 50 ps) on 5 late free-running mesh credit and valid
  registers, two of the ECO's clock slew buffers among them;
* the ECO's routing retry after `DRT-1231` can leave wiring of the aborted attempt that no later iteration works
  on (1,584 router markers in run `clock-budget`).

In that sign-off, routing, LVS and parasitics failed only on the pending rows of the first ECO's open nets, since
those checks pass now; the rows are gone from `signoff/pending`.

Run `clock-budget` (`runs/2026-12-23-clock-budget.rst`) is a `make signoff` from an empty build folder with the
flow of commit 6a5b25f: the clock tree is padded by measurement to one target a clock (`flow/scripts/cts_balance.tcl`,
budget in `doc/plan.rst`), and setup is repaired at global route. It met setup at global route (+16.7 ps, no
overflow) and routed clean, and read -11.4 ps setup after extraction, against -100.6 ps in run `full-signoff`. Its
ECO (commit 5d505b6) then left 1,584 router markers after a retried routing attempt, and its second pass crashed
(fixed in commit e1da02b), so `make signoff` stopped before the hand-off views and the full sign-off. On that ECO
layout `signoff run --only slack,clocks,electrical` passed every setup, hold and electrical item (setup +2.2 ps
and hold +0.8 ps at the slow corner) and every clock item (port skew 31.1 ps at the slow corner, clock slew 53.6 ps); since the layout
is not routed clean, these are no sign-off, and `signoff/pending` and the table below stay those of run
`full-signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_sys period, setup at the slow corner | 1.000 ns, slack >= 0 | -35.4 ps WNS, -2.90 ns TNS (open) | `signoff` timing, extracted layout after the second ECO |
| hold at every corner | slack >= 0 | +4.6 ps WNS at the fast corner, +4.8 ps at the slow one | `signoff` timing, same layout |
| clock slew at the typical corner | at most 60 ps | 54.7 ps | `signoff` clocks, same layout |
| port register skew | within 50 ps of the mean | 72.6 ps (open) | `signoff` clocks, same layout |
| hit throughput per port | 1000 beats per 1000 fabric cycles | 1000 | bench `test=workload`, RTL |
| snoop answer, mesh pin to mesh pin | at most 8 clk_sys cycles | 7 | bench `test=snoop`, RTL, fabric clocks 350 to 20 MHz |
| SLVT cells | at most 25% | 4.9% (4,762 of 97,086) | `scripts/slvt_share.py`, final netlist |
| static IR drop | at most 2.4% | `signoff` ir passes; the flow's own grid analysis read 9.4 mV worst drop (1.49%) before the ECO | run `full-signoff` |
| idle standard-cell power | at most 15% of full load | 13.8% (2.057 of 14.933 mW) | `scripts/power_ratio.py`, extracted layout |
| partial-load standard-cell power | at most 60% of full load | 57.4% (8.575 of 14.933 mW) | `scripts/power_ratio.py`, same layout |
| flops behind clock gates | at least 90% | 96.7% | `scripts/gated_share.py`, synthesized and final netlists |
| macro enables in idle | under 1% of cycles each | 0.20% tag, 0.00% data | `scripts/macro_enables.py`, RTL idle run |
| control outputs known after each reset (four-state) | none unknown | 0 of 17 unknown (12 of 17 before commit b58cca4) | `scripts/four_state.py`, synthesized netlist |
| scan flush through every chain | no mismatch | 16 chains, 23,918 flops, no mismatch | `scripts/scan_flush.py`, final netlist |
| macro area | at least 14,348 um2 | 14,348 um2 (ten macros) | run `tlb8-placement` |
| cells | about 50,000 planned, 100,000 ceiling | 97,086 standard cells, 16,260 um2 | `signoff` and `scripts/slvt_share.py` |
| line and branch coverage | at least 90% | 99.3% lines, 99.0% branches | `signoff` coverage |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 20 of 20 | `signoff` mutants |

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
| `make flow-route-image` | the routed database drawn with the router's markers (`ROUTE_IMAGE=eco` for the ECO's database) |
| `make flow-ir` | static IR estimate of the grid at the floorplan |
| `flow/scripts/route_probe.sh DB 'x0 y0 x1 y1' DIR` | detailed routing of one window of a database, to judge a routing change in minutes |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure (about 45 minutes), then a summary that fails on any miss that `signoff/pending` does not list; `make checks-faults` shows each check and the summary failing on a bad input |

`build/` may be a link to a cache folder. A clean checkout with the same results there reruns nothing, since each
stage compares the content of its inputs with a stamp in `build/flow/stamps/`.
