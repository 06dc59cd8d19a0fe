Run eco-guides: the ECO's global routing from a database without wires, pin access renewed before its guides
=============================================================================================================

This run took commit d139404 in a checkout of its own, on the build folder of run ``eco-reroute``, with::

   make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=8 SIGNOFF_ARGS="--record -j 12"

The stage stamps kept synthesis to the final report ("inputs unchanged, kept"), since no input of those stages has
changed since run ``eco-reroute``, which built them from an empty folder; the ECO, the hand-off views and the
sign-off ran anew. It is therefore not the clean ``make signoff`` from an empty build folder that closure asks for,
which is still to be run at this commit. The ECO stage started at 14:09 and the sign-off ended at 16:38.
Two earlier starts of the same command, at commits 653bf23 and 59fd40d, stopped in the ECO on the check described
below, before its routing.

Why the second pass stopped in run eco-reroute
----------------------------------------------

On a database that has wires, ``global_route`` loads the guides that the database holds and routes no net. A trial
on that run's first-pass database with ``-verbose`` printed::

   [INFO GRT-0018] Total wirelength: 0 um
   [INFO GRT-0014] Routed nets: 0

The first pass had saved guides for the nets that repair changed, but the cells that the detailed placer then moved
kept their old guides. ``flow/scripts/eco_guides.tcl`` lists the nets that have a pin whose box meets none of their
guides: 211 on that database (the pass-2 repair's ``EST-0026`` named the same pins, most on the ECO's own hold
buffers) and none on the routing stage's database. ``repair_design`` stopped on one of them (RSZ-0074).

What changed in the ECO
-----------------------

* Commit 653bf23: every signal net loses its wire before the ECO's global routing, so that the router routes all
  of them with the flow's layer adjustments (``fastroute.tcl``) rather than loading saved guides. On run
  ``eco-reroute``'s first-pass database this took 27 s, with no overflow and no stale net after it. The ECO's
  routing (``eco_route.tcl``) routes every signal net anew in any case, so no wire is lost that it would keep.
  The check runs after that global routing, before the edited database is written, and again in ``eco_route.tcl``
  before routing; it fails with the stale nets listed.
* That first start stopped at the final check, with 10 nets stale after an incremental global route around the last
  ``detailed_placement``. Commit 59fd40d replaced it with a second full global route on the final placement; the
  second start stopped on the same 10 nets. Each had a pin of a cell that repair had resized or cloned, about 0.1 um
  inside the gcell next to its guides, for example::

     eco_guides: net net12964, 13 pins, 55 guides
     net12964 ('_085436_/B', 'AND4x2_ASAP7_75t_SL', 55368, 139894) nearest guide (54150, 139650, 55290, 140220)

  The global router places a pin by its access points, which repair does not renew. In a trial on the routing
  stage's database, 404 cells in that region swapped from x1 to x2 masters left 122 stale nets after a global
  route and none after ``pin_access`` and a second one (``pin_access`` took 262 s on 8 threads, 518 s on 4).
  Commit d139404 runs ``pin_access`` before the final global route, as the flow's global routing stage does.

The ECO
-------

The first pass started from the routing stage's database with the figures of run ``eco-reroute`` (setup -17.84 ps,
hold -9.20 ps, TNS -669.1 ps from the final report's extraction). With every net globally routed afresh as the
estimate of edited nets, repair to the 40 ps margin ended at +33.4 ps on its own figures with 9 endpoints under the
margin (+27.8 ps and 17 in run ``eco-reroute``)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.837 |   -16057.6 |     -669.1 |    249 | u_port0.u_pipe.w_row\[149\]$_DFF_P_/D
    final |       0 |     160 |       23 |      6 |    48 |    +0.0% |   33.412 |   -16008.8 |        0.0 |      9 | u_port0.u_pipe.w_row\[155\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 100 hold buffers.
   eco: 787 changed cells on 1745 nets

It resized 160 cells (46 up, 114 Vt), added 23 buffers, cloned 6 gates, swapped pins on 48 cells, and added 6 slew
buffers, one clock slew buffer and 100 hold buffers. Routing every signal net again took 43.2 min (peak 38.9 GB) and
left no marker::

   eco_route: 99376 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: 0 router markers

The flow's extraction of that layout read setup +6.1 ps and hold +2.0 ps, so the estimate was 27 ps better than
extraction (34 ps in run ``eco-reroute``). The second pass then found nothing to repair and left the layout as it
was::

   eco: pass 2 reads setup 6.1 ps, hold 2.0 ps, 0 slew, capacitance and fanout violations
   eco: pass 2 finds nothing to repair

The second pass's repair itself was exercised once, outside this run: on run ``eco-reroute``'s first-pass database
at commit 653bf23 (edits only, 4 threads) it got past the point of RSZ-0074, repaired 237 endpoints to +37.4 ps on
its own figures and added 26 hold buffers. Its routing and the check before it were not run on that trial; a full
trial of that database at commit 59fd40d stopped at the final check on 3 stale nets, the failure that d139404 fixes.

The tag write row against the plan's budget
-------------------------------------------

The worst setup path at sign-off's slow corner is again ``u_port0.u_pipe.c_pa[8]`` to ``w_row[96]``, +6.1 ps. Its
stages from sign-off's ``timing/func/SS/setup.rpt``, beside the rows of the plan's budget for the tag-read cycle
(Sabie-FCA design, section "Timing budgets"). The tag read is registered before this cycle, so the macro's clock-to-output row
does not apply; the launch is the C stage's physical-address register:

.. list-table:: c_pa[8] to w_row[96], slow corner, sign-off extraction
   :header-rows: 1

   * - Step
     - Cells
     - Measured
     - Plan's row
   * - launch, clock to output
     - ``c_pa[8]`` SDFHx1
     - 78.4 ps
     - (macro clock to output, 240 ps, not in this cycle)
   * - PA compare
     - BUFx2, XNOR2x2, AND4x2
     - 112.6 ps
     - 120 ps
   * - hit and way select, with its wire
     - NAND2x2, BUFx24 to 88 loads, OA211x2
     - 237.5 ps
     - 60 ps and wire 100 ps
   * - next state, MSHR and buffer matches
     - AOI21, BUFx3, AOI21, AND4, AND3, OR4, XNOR2, OR4, OR3, OA21
     - 271.7 ps
     - 150 ps
   * - new row mux
     - NOR2x2, BUFx12f, BUFx24 to 44 loads, OA21x2, AOI21x1
     - 186.9 ps
     - 100 ps
   * - flop setup
     - ``w_row[96]`` SDFHx1
     - 27.8 ps
     - 30 ps
   * - data path and setup
     -
     - 914.9 ps
     - 860 ps with the macro's 240 ps
   * - clock: launch 93.2 ps after capture, less 44.2 ps of reconvergence pessimism, plus 30 ps of uncertainty
     -
     - 79.0 ps
     - (not in the table)

The path fits because the macro's 240 ps left this cycle when the tag read was registered; the logic after the
compare takes 696 ps where the plan's rows give 410 ps with the wire. The largest single step is the OA211x2 at the
far end of the hit signal's BUFx24 net (88 loads, 51.8 fF), 171.2 ps with the wire. The clock costs 79 ps: the
launching register's leaf branch runs through an HB4xp67 balancing pad (103 ps) and the capturing one's through a
BUFx2 (39 ps) below the same ``clkbuf_1_1_0_u_port0.gated_clk`` buffer, so the common branch ends one level above
the leaf gates.


Sign-off
--------

``signoff run signoff/sabie_fca.toml --record -j 12`` (the last target of ``make signoff``) ended::

   SIGNOFF PASS sabie_fca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in that checkout, which has no specification folder beside it; ``record`` wrote the
17 figures to ``runs/signoff.csv``. ``signoff/pending`` was empty.

.. list-table:: Sign-off figures, run eco-reroute against this run
   :header-rows: 1

   * - Item
     - Limit
     - Run eco-reroute
     - This run
   * - setup, ``func``, slow corner
     - >= 0
     - -6.5 ps, 17 endpoints, -49.5 ps
     - +6.1 ps
   * - hold, slow and fast corners
     - >= 0
     - +3.8 ps, +0.5 ps
     - +5.1 ps, +2.0 ps
   * - port skew ``clk_sys``, slow, typical, fast
     - 50 ps
     - 28.6, 22.6, 19.3 ps
     - 27.9, 21.3, 18.1 ps
   * - clock slew, typical corner
     - 60 ps
     - 53.6 ps
     - 53.7 ps
   * - slew, slow corner
     - 320 ps
     - 289.6 ps
     - 286.4 ps
   * - static IR drop, VDD and VSS
     - 2.4%
     - 1.33% (9.3 mV), 1.26% (8.8 mV)
     - 1.33% (9.3 mV), 1.25% (8.7 mV)
   * - power, workload at the typical corner
     - none
     - 99.4 mW
     - 99.4 mW
   * - cell area, placed cells
     - none
     - 16,130 um2, 97,093
     - 16,131 um2, 97,093

Sign-off's notes are as in run ``eco-reroute``: equivalence and the RTL comparison with ``scan_en`` = 0, 23 of
74,708 compare points resting on 20,000 random cycles, DRC on 104 of the die's 520 windows, the SRAM views typical
only, and three mutants alive in the draw of 30 (27 caught, 90%; 20 of 20 in control logic), in
``fca_reset_bridge.sv`` line 17, ``lib/fca_dc_fifo.sv`` line 140 and ``fca_cache_pipe.sv`` line 471.

The own checks (``make checks``, run by ``make signoff``) passed, 49 items: idle at 13.0% and partial load at
57.6% of full load, SLVT 5.1%, 96.7% of flops behind clock gates, tag macros enabled on 0.20% of idle cycles, no
unknown control output after reset, and all 16 scan chains flushed::

   power_ratio.idle               PASS         13.0%  <=15%
   power_ratio.partial            PASS         57.6%  <=60%
   checks_summary: PASS, 49 items, 0 listed misses

Hand-off views
--------------

``make signoff`` wrote the views from this layout and read them back: 50 items passed, none failed. Power of the
views, typical corner, macros at their fixed figures (mW)::

   run workload:  clock tree 4.946, registers 3.740, logic 4.031, macros 66.000, total 78.717
   run partial:   clock tree 3.011, registers 2.202, logic 2.111, macros 66.000, total 73.324
   run idle:      clock tree 0.960, registers 0.582, logic 0.109, macros 66.000, total 67.651

The release bars, as a trial
----------------------------

``signoff run signoff/sabie_fca.toml --release -j 12`` ran once on the same layout, from the project's main
checkout at commit d139404 with this run's ``runs/signoff.csv`` in place (committed in a62d8b7) and its output in a
folder of its own. There the specification's lock was compared and the record held to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sabie_fca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is no release: the layout was not built from an empty folder. The inputs it judged, by SHA-256, so that the
rebuild can be compared with them::

   build/flow/results/asap7/sabie_fca/base/1_2_yosys.v  37482632dd0ed7702af1da7a4780cd61672fc14d04980ecb56e1637bf55a9fce
   build/flow/results/asap7/sabie_fca/eco/6_final.odb   01e912857e493f10700409f44d5fe7611d1669acf90d11cf2afd662ab2413133
   build/flow/results/asap7/sabie_fca/eco/6_final.gds   cef9ee2b85ae4aa458ee73c81226d77351c12253c43ca47fbd32bd24cc0e51eb

A first look at the rebuild
--------------------------

A fresh clone of commit ca207ff into an empty build folder ran ``make flow-place FLOW_THREADS=8`` (15 min). Its
``2_floorplan.odb``, ``3_place.odb`` and ``3_place.sdc`` are byte for byte those of this run's build folder. Its
``1_2_yosys.v`` differs only in the ``src`` attributes, which name the checkout's own path (5,652 lines), so a
netlist's SHA-256 depends on where the checkout lies while the databases built from it do not. The stages from the
clock tree on were not rerun.

What is open
------------

* This layout passes sign-off but was not built by one ``make signoff`` from an empty build folder at one commit:
  the stages before the ECO were kept from run ``eco-reroute``. That rebuild, and release 1.0 after it, are still
  to run.
* The margins are thin: setup +6.1 ps at the slow corner on the tag write row and hold +2.0 ps at the fast corner.
  The ECO's estimate of setup was 27 ps better than extraction.
* The second ECO pass's repair and routing were not exercised in this run, since the first pass left nothing to
  repair; the trial described above reached its repair but not its routing.
* Three mutants survive the sign-off draw (above). They were examined again with the mutated bench and with
  side-by-side models of the reset bridge (80,000 pairs of ``rst_sys_n`` pulses, ``clk_fab`` from 2.857 to about
  63 ns) and of the reply FIFO (8 seeds, about 7,600 pushes in the reset window): the first only shortens the
  ``clk_fab`` side's reset by about a cycle, the second is equivalent at the pins, and the third delays port 1's
  error responses by about 89 ns in the ``tlb`` run, all outside what the specification bounds. No test was added.
