Hold repair and the first detailed route
========================================

This run took the RTL of commit b58cca4 from synthesis to detailed routing on 8 threads, with the flow of commit
d455192 (``build/flow``, run name ``hold-repair``). It is the first run in which hold is repaired at every stage. The
outline is the frozen one (die 258.660 x 199.530 um).

What changed against run ``route-fix-grt``
------------------------------------------

* The platform's list of barred weak cells no longer holds the hold buffers HB1xp67 to HB4xp67, so that hold repair
  gets several buffers' delay from one cell.
* After the tree, each SRAM clock pin joins a tree net near the pin that arrives about 50 ps ahead of its branch's
  mean, and hold is repaired after setup with at most 10% more instances. Global routing repairs hold once more on
  its own parasitics (``grt_post.tcl``), and the ECO stage repairs hold after setup.
* Scan chains keep the flops of each leaf clock net together, so that a chain steps between leaf gates once per
  group instead of at every flop.
* Synthesis maps register arrays one word a register (``memory -nowiden``), so that the RTL's bit names survive.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS (ps)
     - Other
   * - synthesis
     - -
     - -
     - 90,565 cells, 26,972 um2 with the macros
   * - placement (ideal clocks, ``place_checks.tcl``)
     - -40.1 / -
     - -6.9
     - ``check_floorplan`` and ``signoff --early`` pass
   * - clock tree, before repair
     - -277.7 / -
     - -103.2
     - branch means 594 (port 0), 555 (port 1), 612 (register block), 706 ps (free-running)
   * - clock tree, after alignment and setup repair
     - +0.1 / 0
     - -103.2
     - branch means 689, 698, 675, 706 ps after 5, 7 and 4 alignment buffers
   * - clock tree, after hold repair
     - -14.5 / -44.8
     - -36.9
     - 2,897 cells added, RSZ-0064 on 43 SRAM write-data pins
   * - global route, after setup and hold repair
     - -0.7 / -0.7
     - +5.0
     - overflow 0, 23.41% of routing resources, 960,481 um of wire, 189 hold cells added

Detailed routing
----------------

Detailed routing (``detailed_route``, 8 threads, up to 40 iterations) was stopped early in its second iteration.
Pin access took about 15 minutes and printed no off-grid pin warning. The first iteration took 1 hour 48 minutes,
grew to 38.3 GB of memory and ended with 39,636 violations, almost all on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39636.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    450      0    345      0     24      0      6      0
   EOL                  0      0   1836      0    438      0    165      0     16      0      4      0      0
   Metal Spacing      149      0    966      0   2316      0    655      0    277      0     10      0      0
   Recheck             47      0   6913      0   4644      0   1139      0    158      0      9      0      0
   Short                0      1   3866    196   1204     36    404     57    176      5     46      0      1
   eolKeepOut           0      0  10794      0   1457      0    748      0     66      0     12      0      0
   [INFO DRT-0267] cpu time = 14:00:13, elapsed time = 01:48:32, memory = 36492.18 (MB), peak = 38273.98 (MB)

Global routing had left M2 at 35% and M3 at 41% of their capacity, against 12 to 23% on M4 to M6, and M7 almost
unused (1.3%). The platform gives every layer the same adjustment (0.25), and the placer packs the logic into dense
clusters beside wide empty areas (see the picture), so the lowest layers carry most of the local wiring. A run that
reserves more of M2 and M3 at global routing, and spreads the cells further, should route in far fewer violations;
such a change is judged at global route first. Routing was stopped so that a run with these changes could start
(flow commit after this record); at the first iteration's pace the remaining ones would have taken hours.

.. image:: 2026-12-21-hold-repair.png
   :width: 600

The picture shows the global-route database: macros dark, flip-flops blue, other cells light blue, halos yellow,
supply bump pins red hatched and signal pins red on the edges.

The clock tree
--------------

The SRAM clock pins came out later than aimed. The choice assumed 0.3 ps a micron from the driver to the pin, but
the macro pin's load made it nearer 1.5 ps a micron, so the far macros were clocked after their branch mean (689 ps
for port 0) rather than ahead of it:

.. code-block:: text

   cts_post: u_port0.u_pipe.u_data0.u_macro clk on delaynet_43_clk_sys, arrival 615.1 ps at the driver, 73.7 um away, target 638.4 ps
   cts_post: u_port0.u_pipe.u_data0.u_macro clock pin arrival 727.5 ps slow, 473.1 ps fast
   cts_post: u_port0.u_pipe.u_data3.u_macro clock pin arrival 656.1 ps slow, 398.6 ps fast
   cts_post: u_port0.u_pipe.u_tag.u_macro clock pin arrival 734.4 ps slow, 479.8 ps fast

Hold repair after the tree then fixed all but 43 SRAM write-data pins (-36.9 ps, RSZ-0064), and the buffers it put
on the write-data paths cost setup. The write data passes the store buffer's merge logic (about 800 ps at the slow
corner, from registers that the tree clocks 110 to 180 ps after their branch mean), and one HB4xp67 there takes
233.6 ps at the slow corner:

.. code-block:: text

   47.8 1443.5 ^ place12496/Y (BUFx8_ASAP7_75t_L)
  233.6 1677.1 ^ hold17024/Y (HB4xp67_ASAP7_75t_R)
   12.4 1689.5 ^ u_port0.u_pipe.u_data0.u_macro/wd_in[116] (fakeram_256x128)

Setup repair at global route brought that back (+0.15 ps in its own last line), and the hold repair after it added
189 cells for 231 failing endpoints. The last report of the stage:

.. code-block:: text

   worst slack max -0.66
   worst slack min 5.02
   tns max -0.66

Synthesis
---------

With the hold buffers no longer barred, ABC also used HB1xp67 as a buffer: the synthesized netlist holds 6,891 of
them (417 LVT, 1,118 RVT, 5,356 SLVT). That is the likely cause of the worse slack at placement (-40.1 ps against
-15.6 ps in run ``route-fix-grt``). The cells are freed for the back end only in the next run.

The synthesized area is 26,972 um2 against the 27,316 um2 that set the outline, since register arrays are no longer
widened before mapping. The outline stays as frozen.

Sign-off pieces
---------------

Detailed routing changes no cell, so the netlist of the global-route database is the one that the routed database
carries. ``signoff run --only`` on copies of the configuration that name that database (and, for ``rtl``, the
synthesized database) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - rtl
     - synthesized
     - pass (7 of 7, 2,824 s); 38 of 73,233 compare points rest on 20,000 random cycles
   * - size, structure, equiv
     - global route
     - pass (2 of 2, 7 of 7, 6 of 6)
   * - crossings
     - global route
     - 9 of 11 at first: port 1's request FIFO kept its top Gray bits under the binary names ``read_bin[3]`` and
       ``write_bin[3]``. With the names listed, pass (11 of 11)
   * - gatesim
     - synthesized and global route
     - pass (24 of 24)

``rtl`` first failed on the synthesized netlist with 2 registers and 2 outputs differing (``tx_head[14]`` and
``mesh0_tx_head[15]`` of both ports). Every VC 2 opcode (13 to 15) has its top two bits set, so synthesis ties those
bits of the queued heads to 1 and merges bits 15 and 14 of the head register. Those registers are now listed under
``[[retimed]]``, and the check passes. The ``rtl`` run on the global-route database was stopped after 30 minutes to
free 4 GB of memory for detailed routing, whose process had reached 36 GB.

Not done in this run
--------------------

* Detailed routing was stopped early in its second iteration, so there is no GDS, no final database, no whole
  ``signoff`` run, no ECO and no hand-off view from this run. The ``rtl`` check was not completed on the
  global-route netlist.
* Timing at global route is the flow's own report. No fresh OpenSTA session was run on ``5_1_grt.odb``.
* Synthesis used 6,891 HB1xp67 cells as buffers, which the next run must bar in synthesis.
* The SRAM clock choice's wire model (0.3 ps a micron) is off by about five times near the macro pins, so five of
  the ten macros (port 0's data0 and tag, port 1's data0, data1 and tag) were clocked 4 to 45 ps after their branch
  mean instead of 50 ps ahead.

A first try of the changes
--------------------------

A run of commit 112826c (run ``layer-adjust``, ``build/flow``, 8 threads) passed synthesis with no HB cell,
floorplan and placement, and was stopped in the clock tree stage. With 1.5 ps a micron the SRAM clock pins came 35
to 120 ps ahead of their branch means (577 to 648 ps at the slow corner, means 683 and 701 ps), which is more than
the write paths can give: after the tree, setup repair stalled for 25 minutes between -69.3 ps (``u_port0.u_tlb``'s
``s1_allowed``) and -67.4 ps (``u_port1.u_pipe.u_data1.u_macro/wd_in``), where run ``hold-repair`` had reached
+0.1 ps. Before repair the stage read -238.8 ps of setup and -95.3 ps of hold. The SRAM clock lead and the placement
density are to be judged separately in the next run.
