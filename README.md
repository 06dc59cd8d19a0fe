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

<img src="runs/2026-12-23-eco-guides.png" width="480" alt="sabie_fca after the ECO, runs eco-guides and clean-rebuild (the same picture)">

## Release 1.1, in progress

Revision 2 adds a software fence (FENCE bit 1, ERROR cause 7), reads ID 0x5FCA0002, and corrects nine cases
that release 1.0 does not meet (*Sabie-FCA interface specification*, section "Revisions"): a request in the TLB
stage follows the fence and the port enable at hand-on, and one CTRL write changes its port enable and TLB enable
for the same hand-on, an error response waits for its port's earlier misses, the lowest of two TLB entries with
one VPN translates, an INV during a load's DATA_S fill leaves one invalidation after the data, no wait for room on
the down channel times out, the reply FIFO keeps replies that come in consecutive `clk_fab` cycles (4 entries and a
head register), a soft access is not sent in the first cycle of a register front-end reset, and each reset pin
sets its synchronizers directly, so that a reset of the minimum two cycles clears the fabric pin registers and
`fabN_req_ready` before it ends. The twelve synchronizer flops have no scan twin and leave the scan chains.

Release 1.1 is built as a functional ECO, `swfence`, on release 1.0's final database: release 1.0's RTL, bench and
scripts stay as they are and `make signoff` still rebuilds release 1.0, while `eco/swfence/` holds the RTL and bench
patches that make applies to a copy in `build/swfence/src/`, and release 1.1's SDC (`eco/swfence/sdc/`, whose
`func.sdc` is written by `make swfence-sdc`). `flow/scripts/eco_patch.py` finds the changed logic by comparing the
two syntheses cone by cone, swaps in place a register whose new cell has an asynchronous set, and proves the patched
cones with yosys-abc; `flow/scripts/eco_swfence.tcl` places the patch in free sites with every other cell held,
hangs added registers and clock gates on the existing tree, takes swapped flops out of their scan chains, repairs
the touched paths and routes only the touched nets; `flow/scripts/eco_swfence_vt.tcl` then gives the launching flop
of any path under the hold floor its RVT twin, swaps cells on the worst setup paths to their SLVT twins and gives
the driver of a net over its slew bar its SLVT twin on the routed database, with no cell moved and no wire changed. Its own sign-off configuration is
`signoff/sabie_fca_swfence.toml`, with the same locked limits, a `[frozen]` table that starts from release 1.0's
final database and the ECO's own targets as goals, both written by `make swfence-frozen` from the patch's listing
and the two databases.

The figures below come from run `swfence-6` (`runs/2026-12-26-swfence-6.rst`): the ECO's patch and routing at the
scripts of commit be55850 and its timing stage at commit 85bae55, signed off at commit 85bae55.

Closed for release 1.1:

* the RTL and bench patches. `make swfence-function` passes lock, design, bench (12 runs, 17 items), coverage and
  mutants (28 of 30 and 20 of 20 control mutants caught) on the patched copy at commit 10ef414, and CI runs it.
  Each correction has a bench sequence that fails without it, or without part of it (*Sabie-FCA verification*, the
  table after the runs; runs `swfence-3` to `swfence-5`).
* independent reviews of the software fence (*Sabie-FCA design review*, section "Revision 2") and of the later
  corrections (run `swfence-4`). Their probes became bench sequences, and what they found and was not mended is
  listed in the design review and in *Sabie-FCA verification*, section "Limits of the bench".
* the patch on release 1.0's database: 166 changed cone roots, 116 registers and 4 clock gates added, 12 registers
  swapped for a cell with asynchronous set, 2 registers moved to another clock, 3,052 cells added and 1,137
  removed, with all 310 patched roots proved equal to the patched RTL's synthesis. 16 of the roots, bit 0 of each
  request FIFO entry, keep their function but take the patched synthesis's parity tree whole
  (`eco/swfence/rebuild_roots.txt`), so that `signoff`'s equiv compares like with like.
* the layout: no base cell moved but two swapped flops that legalization shifted by a site or a row, 6,277 nets
  routed clean on the first start, 9 flops to RVT for hold, 17 cells to SLVT for setup and one scan-enable buffer
  to SLVT for slew on the routed database.
* `signoff run signoff/sabie_fca_swfence.toml --record -j 8` on that layout ended **SIGNOFF PASS**: 29 checks
  passed, among them equiv, mutants (28 of 30, 20 of 20 control), frozen, goals, slack (func setup +4.6 ps at the
  slow corner, hold +1.6 ps at the fast corner), clocks (53.7 ps of clock slew at the typical corner, `clk_sys` port
  registers within 28.3 ps), electrical (worst slew 307.8 ps at the slow corner, every port buffered), crossings,
  structure, gatesim, rtl, size, power, ir (VDD 1.33%), drc and lvs; antenna, rebuilt, levels, faults and record
  had nothing to judge. `signoff/pending` is empty, and `runs/signoff.csv` holds the run's figures.
* `make swfence-checks` on that layout: 49 items and no miss, among them the four-state check (0 of 17 control
  outputs unknown after each reset), all 16 scan chains flushed, SLVT share 5.7%, gated flops 96.7%, idle and
  partial-load power at 13.1% and 57.8% of full load. `scripts/equiv_points.py`, which stood in for equiv on run
  `swfence-5`'s layout, stays in the tree outside the build (`make check-equiv-points`, last run at commit
  d4be8c5).
* the hand-off views in `build/handoff-swfence/`, written from that layout as run `swfence-6` and read back:
  52 items, none failing.

Open:

* `signoff run signoff/sabie_fca_swfence.toml --release` has not been run on this layout.
* one clean rebuild of both releases from a fresh clone has not been run.
* the router stops on pins of untouched nets without access points (DRT-1231). The pins met so far are listed in
  `eco/swfence/access_pins.txt` and routed again from the first start, and the recipe routes any new one again.
  Run `swfence-6`'s first layout met two more, both in the router's 2nd optimization iteration. The cause is not
  known.
* after a `rst_sys_n` of 2 ns, a request or push that the fabric makes in the `clk_fab` cycle in which the pin fell
  is dropped. The specification counts that cycle as before the reset (section "Resets").

## Release 1.0

Release 1.0 is commit 6f38c04 (tag `v1.0`). Run `clean-rebuild` (`runs/2026-12-23-clean-rebuild.rst`) cloned that
commit, made an empty build folder and ran one `make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=8
SIGNOFF_ARGS="--record -j 12"`, which built every stage from the RTL to the hand-off views and ended **SIGNOFF
PASS**. `signoff run signoff/sabie_fca.toml --release` then passed on that layout, with the specification's lock
compared and the record held to `runs/signoff.csv`: 29 checks passed, and frozen, antenna, rebuilt, levels and
faults had nothing to judge. The figures below, `runs/signoff.csv` and the hand-off views come from that run at
commit 6f38c04; later commits change only the records, this README and the integration notes. Every database from
the floorplan to the final one is byte for byte that of run `eco-guides` (`runs/2026-12-23-eco-guides.rst`), and the
GDS and SPEF differ from it only in their dates.

The RTL is that of commit e45f6de. RTL freeze is declared at commit 1807e81, whose synthesized netlist sets the
outline: die 258.660 x 199.530 um (51,610 um2), core 256.500 x 197.370 um at 54% starting utilization
(`flow/outline.mk`). Four RTL changes followed the freeze, each for a failing result:

| Commit | Change | Result that asked for it |
|---|---|---|
| b58cca4 | the dual-clock FIFOs hold their reset requests high during `rst_sys_n` | four-state check: 12 of 17 control outputs unknown after reset |
| 6d613d1 | the port request FIFOs have a registered head, so the TLB compare starts from flops | setup repair after the tree stalled at -70.4 ps on `u_port0.u_tlb.s1_allowed`, a 913 ps path (run `sram-measured`) |
| 415482b | the mesh buffers, the TLB table and the response FIFO's storage sit behind the port root gates | `scripts/power_ratio.py`: idle at 25.4% of full load (limit 15%), run `clean-route` |
| e45f6de | a system reset raises a dual-clock FIFO's reset request only once the old acknowledge has fallen | bench `test=reset_sys`: stale and repeated TO_CPU words after close `rst_sys_n` pairs (6 of 53 pairs) |

In `make signoff`, `signoff` ended **SIGNOFF PASS** with 27 checks passing; lock (no specification folder beside
the clone), frozen, antenna, rebuilt, levels, faults and record had nothing to judge there. `signoff/pending` is
empty.

Closed: the specification and models, the RTL and its bench, coverage and mutants in CI, the constraints for `func`
and `shift`, the flow from synthesis to GDS with a stage target each, the ECO in two passes, and on the layout of run
`clean-rebuild` every `signoff` check: design, bench, coverage, mutants, gate-level simulation, size, equivalence
(with `scan_en` = 0), the RTL comparison, structure, crossings, placement, macros, grid, routing, power, IR drop,
DRC, LVS, corners, parasitics, slack (setup and hold at every corner in both modes), clocks (port skew and clock
slew), electrical, sdc, constrained, exceptions and goals, and with `--release` lock and record. The own checks (49
items: SLVT share, clock gating, macro enables, four-state outputs, scan flush, idle and partial-load power) pass on
that layout. The hand-off views were written from it and read back: 50 items pass, none fails.

Open, and known limits of release 1.0:

* setup at the slow corner has 6.1 ps of margin, on the tag write row (`u_port0.u_pipe.c_pa[8]` to `w_row[96]`),
  and hold at the fast corner 2.0 ps. The ECO's estimate of setup read 27 ps better than extraction.
* the ECO's second pass found nothing to repair in this run, so its repair and routing were not exercised here.
* the `fabr_` pins stand 5 tracks apart (0.240 um) where the placement script aims at 6, because its pitch rounds
  down in floating point; the layout is legal and the checks pass.
* `signoff` mutants leaves 3 of 30 mutants alive in the sign-off draw (in `fca_reset_bridge`, `fca_dc_fifo` and
  `fca_cache_pipe`); the bar of 85% is met. None changes a result that the specification bounds at the pins: one
  only shortens a reset by a fabric cycle, one is equivalent at the pins, and one delays error responses
  (Sabie-FCA verification, section "Mutants"). Side-by-side simulations of the original and mutated reset bridge
  (80,000 reset pairs) and reply FIFO (8 seeds) found no difference there.
* DRC ran on 104 of the die's 520 windows, a sample that `signoff` draws; equivalence holds with `scan_en` at 0;
  the SRAM Liberty is typical only and SRAM power a fixed estimate; no test pattern set has been generated.

The targets, with the figures of run `clean-rebuild` at commit 6f38c04:

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_sys period, setup at the slow corner | 1.000 ns, slack >= 0 | +6.1 ps | `signoff` slack, run `clean-rebuild` |
| hold at every corner | slack >= 0 | +2.0 ps at the fast corner, +5.1 ps at the slow one | `signoff` slack, same layout |
| clock slew at the typical corner | at most 60 ps | 53.7 ps | `signoff` clocks, same layout |
| port register skew (`clk_sys`) | within 50 ps of the mean | 27.9 ps slow, 21.3 ps typical, 18.1 ps fast | `signoff` clocks, same layout |
| slew at the slow corner | at most 320 ps | 286.4 ps | `signoff` electrical, same layout |
| hit throughput per port | 1000 beats per 1000 fabric cycles | 1000 | bench `test=workload`, RTL |
| snoop answer, mesh pin to mesh pin | at most 8 clk_sys cycles | 7 | bench `test=snoop`, RTL, fabric clocks 350 to 20 MHz |
| SLVT cells | at most 25% | 5.1% | `scripts/slvt_share.py`, final netlist, run `clean-rebuild` |
| static IR drop | at most 2.4% | VDD 1.33% (9.3 mV), VSS 1.25% (8.7 mV) | `signoff` ir, run `clean-rebuild` |
| idle standard-cell power | at most 15% of full load | 13.0% | `scripts/power_ratio.py`, extracted layout, run `clean-rebuild` |
| partial-load standard-cell power | at most 60% of full load | 57.6% | `scripts/power_ratio.py`, same layout |
| flops behind clock gates | at least 90% | 96.7% | `scripts/gated_share.py`, synthesized and final netlists |
| macro enables in idle | under 1% of cycles each | 0.20% tag, 0.00% data | `scripts/macro_enables.py`, RTL idle run, run `clean-rebuild` |
| control outputs known after each reset (four-state) | none unknown | 0 of 17 unknown (12 of 17 before commit b58cca4); also 0 of 17 with each reset at the length the integration notes give (`rst_sys_n` at power-up until four `clk_fab` and `clk_reg` edges after the third `clk_sys` edge, every other reset two cycles), run `swfence-3` at commit 727efb1 | `scripts/four_state.py`, synthesized netlist |
| scan flush through every chain | no mismatch | 16 chains, 23,918 flops, no mismatch | `scripts/scan_flush.py`, final netlist, run `clean-rebuild` |
| macro area | at least 14,348 um2 | 14,348 um2 (ten macros) | `signoff` size |
| cells | 91,000 planned, 136,500 ceiling | 82,941 logic cells (buffers and ties aside), 97,093 placed, 16,131 um2 | `signoff` size, run `clean-rebuild` |
| line and branch coverage | at least 90% | 99.3% lines, 99.0% branches | `signoff` coverage |
| mutants caught | 85% overall, 70% in control | 27 of 30, 20 of 20 | `signoff` mutants |

A clean `.ci/run` took 847 s in CI at commit 6f38c04.

The cell count is far above the first estimate of 50,000, because the FIFOs and mesh buffers hold about 24,500
flip-flops. `TLB_ENTRIES` is set to 8, the nearest accepted size (Sabie-FCA design, section "Units", gives the
numbers). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Repository

| Folder | Contents |
|---|---|
| `eco/swfence/` | the functional ECO of release 1.1: RTL and bench patches and the patched copy's design description |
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
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, for release 1.0 and for the ECO's patched copy, beside the flow through global placement, the placement and floorplan checks and `signoff --early` on the placed database |
| `make function` | `signoff run signoff/sabie_fca.toml --only lock,design,bench,coverage,mutants` |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-finish` | the flow up to each stage (`FLOW_THREADS`, default 8; detailed routing takes `FLOW_ROUTE_THREADS` and extra ORFS settings from `FLOW_ROUTE_ARGS`); a stage runs again only when the content of its inputs or its command changes |
| `make flow-eco` | setup and hold repair on the routed database, written as the `eco` variant that sign-off reads |
| `make handoff` | GDS, abstract LEF, netlists with and without physical cells, SPEF, SDC per mode, Liberty models at the slow, fast and typical corners, power of the bench's three runs by group and a manifest in `build/handoff/`, then their readback (`make fault-handoff-check` shows the readback failing on an edited arc) |
| `make signoff` | everything from the RTL to the hand-off views, then the own checks beside `signoff run` on every check in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make swfence-function` | the function checks of the ECO's patched copy (`signoff/sabie_fca_swfence.toml`) |
| `make swfence-sdc` | writes release 1.1's `eco/swfence/sdc/func.sdc` from release 1.0's and `eco/swfence/sdc/reset_sets.sdc` |
| `make swfence-frozen` | writes the `[frozen]` except list and goals of `signoff/sabie_fca_swfence.toml` from the patch and both layouts |
| `make swfence-eco` | release 1.0's database, then the ECO: patch, placement, repair and routing of the touched nets (the `swfence` variant's `eco_routed.odb`) |
| `make swfence-timing` | the ECO's timing stage on the routed database: RVT twins for launching flops under the hold floor, SLVT twins on the worst setup paths and for drivers of nets over the slew bar, with no cell moved and no wire changed, then the final report and GDS |
| `make swfence-signoff` | `make signoff`, then the ECO's hand-off views in `build/handoff-swfence/`, its own checks and `signoff run signoff/sabie_fca_swfence.toml` (`SWFENCE_RUN` names the run in the manifest) |
| `make flow-route-image` | the routed database drawn with the router's markers (`ROUTE_IMAGE=eco` for the ECO's database) |
| `make flow-ir` | static IR estimate of the grid at the floorplan |
| `flow/scripts/route_probe.sh DB 'x0 y0 x1 y1' DIR` | detailed routing of one window of a database, to judge a routing change in minutes |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make swfence-checks` | the own checks on the ECO's layout |
| `make checks` | the project's own checks of the targets that `signoff` does not measure (about 45 minutes), then a summary that fails on any miss that `signoff/pending` does not list; `make checks-faults` shows each check and the summary failing on a bad input |

`build/` may be a link to a cache folder. A clean checkout with the same results there reruns nothing, since each
stage compares the content of its inputs with a stamp in `build/flow/stamps/`.
