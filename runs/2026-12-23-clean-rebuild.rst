Run clean-rebuild: one make signoff from a fresh clone and an empty build folder, release 1.0
============================================================================================

This run cloned commit 6f38c04 into a folder of its own, made an empty ``build/`` there, and ran::

   make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=8 SIGNOFF_ARGS="--record -j 12"

It started at 17:59 and ended at 22:55, with no other heavy job beside it. Every stage ran ("running" in the log, no
"inputs unchanged, kept"). Global routing ended at 18:59, detailed routing took 60.1 min (peak 40.1 GB), the ECO
ended at 21:31 and the hand-off views, the own checks and ``signoff`` filled the rest. The RTL is that of commit
e45f6de and the flow, constraints and sign-off configuration are those of commit d139404: the commits between
d139404 and 6f38c04 change only ``runs/`` (``signoff.csv`` among them), the README and the integration notes.

Against run eco-guides
----------------------

The databases that the stages hand on are byte for byte those of run ``eco-guides`` (SHA-256, first 16 digits)::

   file                  this run          run eco-guides
   base/2_floorplan.odb  b6d10e9e429f36a7  b6d10e9e429f36a7
   base/3_place.odb      1cc38c9f51b771dc  1cc38c9f51b771dc
   base/4_cts.odb        706cb2a8ee14e60b  706cb2a8ee14e60b
   base/5_route.odb      75d9917528dce158  75d9917528dce158
   base/6_final.odb      a8eb71ac855f274c  a8eb71ac855f274c
   eco/6_final.odb       01e912857e493f10  01e912857e493f10

The final GDS (``cf110e644b1ab5dd`` here, ``cef9ee2b85ae4aa4`` there) differs only in the dates that the library
header and each of its 231 structures carry: with the payload of every BGNLIB and BGNSTR record set to zero, both
files hash to ``e239deadd53aab3f``. The final SPEF differs only in its ``*DATE`` line. The synthesized netlist
differs only in the ``src`` attributes, which name the checkout's path (no other line differs once they are
removed). One intermediate file differs: ``base/5_1_grt.odb`` (33 million bytes differ, and it is 8 bytes shorter
here), while the routed database that detailed routing writes from it is identical; the cause was not examined. The
flow's figures are therefore the same line for line: global routing read -68.79 ps before repair and +19.0 ps after
it, detailed routing ended with 0 violations, and the ECO's first pass ended at +33.4 ps on its own figures::

   grt_post: setup worst slack 19.0 ps at global route, limit -25.0 ps
   [INFO DRT-0199]   Number of violations = 0.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.837 |   -16057.6 |     -669.1 |    249 | u_port0.u_pipe.w_row\[149\]$_DFF_P_/D
    final |       0 |     160 |       23 |      6 |    48 |    +0.0% |   33.412 |   -16008.8 |        0.0 |      9 | u_port0.u_pipe.w_row\[155\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 100 hold buffers.
   eco: 787 changed cells on 1745 nets
   eco_route: 0 router markers
   eco: pass 2 reads setup 6.1 ps, hold 2.0 ps, 0 slew, capacitance and fanout violations
   eco: pass 2 finds nothing to repair

Sign-off
--------

``signoff run signoff/sabie_fca.toml --record -j 12`` (the last target of ``make signoff``) ended::

   SIGNOFF PASS sabie_fca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in that clone, which has no specification folder beside it, and ``record`` wrote
``runs/signoff.csv``, which came out identical to the committed file of run ``eco-guides``. Every item of the two
runs' ``report.json`` has the same status and text, apart from the paths of three reports, and every figure is the
same apart from ``rtl_simulation_s``, a wall-clock time (2.789 s there, 1.988 s here).

.. list-table:: Sign-off figures of this run, the README's targets
   :header-rows: 1

   * - Item
     - Limit
     - This run
   * - setup, ``func``, slow corner
     - >= 0
     - +6.1 ps (``u_port0.u_pipe.c_pa[8]`` to ``w_row[96]``)
   * - hold, slow and fast corners
     - >= 0
     - +5.1 ps, +2.0 ps
   * - port skew ``clk_sys``, slow, typical, fast
     - 50 ps
     - 27.9, 21.3, 18.1 ps
   * - clock slew, typical corner
     - 60 ps
     - 53.7 ps
   * - slew, slow corner
     - 320 ps
     - 286.4 ps
   * - static IR drop, VDD and VSS
     - 2.4%
     - 1.33% (9.3 mV), 1.25% (8.7 mV)
   * - power, workload at the typical corner
     - none
     - 99.4 mW
   * - cell area, placed cells
     - none
     - 16,131 um2, 97,093

The own checks passed::

   power_ratio.idle               PASS         13.0%  <=15%
   power_ratio.partial            PASS         57.6%  <=60%
   checks_summary: PASS, 49 items, 0 listed misses

The scan flush test traced the 16 chains on the final netlist with the lengths and polarities that *Sabie-FCA
integration notes*, section "Scan and test modes", now lists: 12 chains of 1,622 to 1,668 flops on ``clk_sys``,
three of 1,422 to 1,464 on ``clk_fab`` and one of 92 on ``clk_reg``.

Hand-off views
--------------

``make signoff`` wrote the views from this layout and read them back::

   CHECK handoff.* : 50 items PASS, none failed
   run workload:  clock tree 4.946, registers 3.740, logic 4.031, macros 66.000, total 78.717
   run partial:   clock tree 3.011, registers 2.202, logic 2.111, macros 66.000, total 73.324
   run idle:      clock tree 0.960, registers 0.582, logic 0.109, macros 66.000, total 67.651

The power figures are mW at the typical corner, with the macros at their fixed figures, the same as in run
``eco-guides``.

Every view equals run ``eco-guides``' byte for byte (LEF, both netlists, the three Liberty models and both SDC
files), the GDS and SPEF apart from their dates, and the power report apart from the database path on its second
line. ``make signoff`` passes no run name to the hand-off, so its manifest named the run ``unnamed``; it names
commit 6f38c04, no uncommitted change, and the source databases by SHA-256. After the run the manifest alone was
written again with the run's name, by the manifest step of ``flow/flow.mk`` with ``--run clean-rebuild``, which
leaves every view as it was.

Release
-------

After the run, ``signoff run signoff/sabie_fca.toml --release -j 12`` ran on this run's build folder from the
project's main checkout at commit 6f38c04 with no uncommitted change, where the specification's lock lies beside it,
with its output in a folder of its own (22:56 to 23:41)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sabie_fca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 6f38c04 is therefore release 1.0 (tag ``v1.0``): one ``make signoff`` from a fresh clone of it and an empty
build folder gives SIGNOFF PASS, the own checks and the hand-off readback pass, ``--release`` passes on the same
layout, and the README's figures are this run's.

The layout picture drawn from this run's final database (``make -f flow/flow.mk flow-route-image ROUTE_IMAGE=eco``)
is byte for byte ``runs/2026-12-23-eco-guides.png``, so it is not committed again.

What is open
------------

* The margins are thin: setup +6.1 ps at the slow corner on the tag write row and hold +2.0 ps at the fast corner.
  The ECO's estimate of setup was 27 ps better than extraction.
* The second ECO pass found nothing to repair, so its repair and routing were not exercised in this run.
* The ``fabr_`` pins stand 5 tracks apart (0.240 um) where the placement script aims at 6.
* Three mutants survive the sign-off draw (Sabie-FCA verification, section "Mutants"); none changes a result that
  the specification bounds at the pins.
* DRC ran on 104 of the die's 520 windows, a sample that sign-off draws; equivalence holds with ``scan_en`` at 0;
  the SRAM views are typical only.
