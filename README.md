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

<img src="runs/2026-12-21-hold-repair.png" width="480" alt="sabie_fca after global routing">

## Status

The design is **not signed off**. RTL freeze is declared at commit 1807e81, whose synthesized netlist sets the
outline: die 258.660 x 199.530 um (51,610 um2), core 256.500 x 197.370 um at 54% starting utilization
(`flow/outline.mk`). Two RTL changes followed the freeze, each for a failing result:

| Commit | Change | Result that asked for it |
|---|---|---|
| b58cca4 | the dual-clock FIFOs hold their reset requests high during `rst_sys_n` | four-state check: 12 of 17 control outputs unknown after reset |
| 6d613d1 | the port request FIFOs have a registered head, so the TLB compare starts from flops | setup repair after the tree stalled at -70.4 ps on `u_port0.u_tlb.s1_allowed`, a 913 ps path (run `sram-measured`) |

Run `hold-repair` (RTL of commit b58cca4) is still the last one repaired through global routing (setup -0.7 ps on
one endpoint, hold +5.0 ps, no overflow). Its detailed routing did not converge: the first iteration ended with
39,636 violations after 1 h 48 min, and with M2 and M3 held back at global route (run `layer-reroute`) with
33,711 after 1 h 54 min, the second iteration then heading for three hours. So there is still no GDS, no hand-off
view and no whole `signoff` run. Runs since then, each stopped during setup repair after the tree:

* `sram-measured` (commit d952f18): the SRAM clock pins now join the tree net whose measured arrival comes nearest
  20 ps ahead of the branch mean, and nine of ten land within 16 ps; repair stalled on the TLB compare (see above).
* `fifo-head` and `gate-split` (RTL of commit 6d613d1): the TLB compare is off the failing list; repair stalls near
  -40 ps on port 0's tag write row (`w_row`), which takes the tag SRAM's read data through the hit compare.
  Splitting wide clock gates (commit 7901101) gave no gain in worst slack and was taken out again.
* `density-045` (placement density 0.45 on the command line): repair after the tree ended at -49.6 ps setup and
  +1.9 ps hold. The tag write row's launching register is clocked 141 ps after its capturing one, so the skew
  between leaf clock gates, not the logic alone, sets the worst paths. A detailed-routing probe on this placement
  ended its first iteration with 33,386 violations after 2 h 44 min, so cell density does not explain the slow
  detailed routing.

Closed: the specification and models, the RTL and its bench (12 runs), coverage and mutants in CI, the constraints
for `func` and `shift`, the flow from synthesis through the clock tree and global routing with setup and hold
repaired, and on the global-route netlist of run `hold-repair` the structure, crossing, equivalence and gate-level
simulation checks of `signoff`; the `rtl` check passes on that run's synthesized netlist. The own checks for SLVT
share, clock gating, macro enables, four-state outputs and scan flush pass on that run's databases (see the table).

Open, each listed in `signoff/pending`:

* detailed routing, GDS and every check that needs them (layout, decks, timing sign-off with extracted parasitics,
  power, IR);
* setup: -0.7 ps at global route on one endpoint in run `hold-repair`; with the RTL of commit 6d613d1, repair after
  the tree stalls near -40 ps on port 0's tag write row;
* standard-cell power in idle (22.5% of full load, limit 15%) and partial load (62.2%, limit 60%), measured with
  placement parasitics on the global-route database;
* the `rtl` comparison on a final netlist (it passes on the synthesized netlist of run `hold-repair`).

The figures below come from run `hold-repair` (RTL of commit b58cca4, flow of commit d455192, recorded in
`runs/2026-12-21-hold-repair.rst`) unless the source names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_sys period, setup at the slow corner | 1.000 ns, slack >= 0 | -0.7 ps WNS and TNS at global route (open) | run `hold-repair`, global-route parasitics |
| hold at the fast corner | slack >= 0 | +5.0 ps WNS at global route, after repair | run `hold-repair`, global-route parasitics |
| hit throughput per port | 1000 beats per 1000 fabric cycles | 1000 | bench `test=workload`, RTL |
| snoop answer, mesh pin to mesh pin | at most 8 clk_sys cycles | 7 | bench `test=snoop`, RTL, fabric clocks 350 to 20 MHz |
| SLVT cells | at most 25% | 5.7% | `scripts/slvt_share.py`, run `hold-repair`, global-route database |
| static IR drop at the workload's power | at most 2.4% | 1.90% (estimate: 50 mW of cells assumed) | run `first-placement`, grid at the first floorplan |
| idle standard-cell power | at most 15% of full load | 22.5% (open; placement parasitics, clock tree built) | `scripts/power_ratio.py` on the global-route database of run `hold-repair` |
| partial-load standard-cell power | at most 60% of full load | 62.2% (open; same conditions) | `scripts/power_ratio.py`, same database |
| flops behind clock gates | at least 90% | 95.1% | `scripts/gated_share.py`, synthesized and global-route netlists of run `hold-repair` |
| macro enables in idle | under 1% of cycles each | 0.20% tag, 0.00% data | `scripts/macro_enables.py`, RTL idle run of commit 5f50e02 |
| control outputs known after each reset (four-state) | none unknown | 0 of 17 unknown (12 of 17 before commit b58cca4) | `scripts/four_state.py`, synthesized netlist of run `hold-repair` |
| scan flush through every chain | no mismatch | 16 chains, 23,532 flops, no mismatch | `scripts/scan_flush.py`, global-route netlist of run `hold-repair` |
| macro area | at least 14,348 um2 | 14,348 um2 (ten macros) | run `tlb8-placement` |
| cells | about 50,000 planned, 100,000 ceiling | 90,565 at synthesis, 96,416 placed with taps, tree and repair | run `hold-repair` |
| line and branch coverage | at least 90% | 98.9% lines, 98.3% branches | `signoff --only coverage`, commit 6d613d1 |
| mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 20 of 20 | `signoff --only mutants`, commit 6d613d1 |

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
| `make signoff` | everything from the RTL to the hand-off views, the own checks, then `signoff run` on every check in both modes |
| `make flow-ir` | static IR estimate of the grid at the floorplan |
| `flow/scripts/route_probe.sh DB 'x0 y0 x1 y1' DIR` | detailed routing of one window of a database, to judge a routing change in minutes |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure (about 45 minutes), then a summary that fails on any miss that `signoff/pending` does not list; `make checks-faults` shows each check and the summary failing on a bad input |

`build/` may be a link to a cache folder. A clean checkout with the same results there reruns nothing, since each
stage compares the content of its inputs with a stamp in `build/flow/stamps/`.
