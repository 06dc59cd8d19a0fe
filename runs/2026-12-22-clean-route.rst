Run clean-route: the whole flow from an empty build folder, routed clean, and a recorded sign-off run
=====================================================================================================

This run took the RTL of commit 6d613d1 from an empty ``build/`` through every stage to a GDS with the flow of
commit 726ffe5, on 8 threads throughout::

   make flow-finish FLOW_THREADS=8 FLOW_ROUTE_THREADS=8

The flow changes since run ``first-gds`` are two. Scan stitching puts a BUFx4 beside each scan port, in place of
the BUFx2 that sat at the last flop of each chain and drove the whole wire to ``scan_out``. The flow's SDC sets a
slew limit of 300 ps in flow mode only, so that every repair leaves room under Liberty's 320 ps for extraction.
Detailed routing ran to the end, with no ``FLOW_ROUTE_ARGS``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 4 min
     -
   * - placement
     - 7 min
     - scan chains stitched with a BUFx4 at each of the 32 scan ports; setup -3.3 ps after detailed placement
   * - clock tree
     - 22 min
     - setup -4.1 ps (TNS -14.5 ps) and hold +3.0 ps after repair, placement parasitics
   * - global route
     - 8 min
     - no overflow, 987,913 um, M2 44.1% and M3 48.0%; setup -76.2 ps (TNS -24.6 ns), hold +4.5 ps, since no
       setup repair runs there
   * - detailed route
     - 51 min (pin access 4 min, 40.1 GB peak)
     - 0 violations after the sixth iteration, no antenna violation
   * - fill, final report, GDS
     - 5 min
     - the flow's grid analysis read 10.8 mV worst drop

The router converged as the windows of run ``route-probe`` had::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 30213.
   [INFO DRT-0267] cpu time = 01:57:55, elapsed time = 00:15:40, memory = 36022.57 (MB), peak = 37193.75 (MB)
   [INFO DRT-0199]   Number of violations = 2995.
   [INFO DRT-0199]   Number of violations = 1683.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:34:43, elapsed time = 00:45:11, memory = 35876.85 (MB), peak = 39145.07 (MB)

.. image:: 2026-12-22-clean-route.png
   :alt: clean-route: the routed database, with no router markers

The ECO stage failed
--------------------

The ECO stage (``make flow-eco``) ran three times on the routed database and never wrote its result. Its repairs
worked each time. From the extracted layout, at -87.2 ps setup (628 endpoints, -26.1 ns) and -45.7 ps hold,
``repair_timing`` reached +0.04 ps setup with 228 resized cells, 17 clones and pin swaps on 100 cells, and hold
repair then added 237 buffers for +5.0 ps. The port-register step gave 33 registers a clock buffer, the mesh tx pin
registers and port 0's gate enable, which arrived 40 to 50 ps ahead of the mean. Routing the changes failed:

* First run (1,603 nets of changed cells): ``[ERROR DRT-1231] Pin u_port1.u_fifos.u_rsp_fifo.entry\[6\]\[131\]$_DFF_P_/SI
  does not have access point`` in the router's third iteration, on a cell beside moved ones. The nets of cells
  that abut a changed cell are now routed again too, and the router is retried on that error (commit c3f3763).
* Second run: ``can't read "dbu"`` after the repairs, a script error (commit 406b402).
* Third run (841 changed cells, 1,354 with their neighbours, 2,636 nets): ``[ERROR DRT-0206] checkConnectivity
  error`` after the last iteration, on 23 nets with one pin each not reached. Repeating the repairs on the same
  database showed that every one of them reaches a cell whose pins ``repair_timing`` had rewired, by a pin swap
  or a clone, without moving it or changing its master. The script had compared only place and master, so those
  nets kept their old wires. 461 such cells and 138 flipped ones were missed. The script now compares
  orientation and the net of every pin as well, and retries the router on DRT-0206 with the named nets (commit
  127cb5c).
* Fourth run (1,302 changed cells, 2,184 with their neighbours, 4,305 nets): the router reached 0 violations
  (7,064, 369, 239, 10, 0 by iteration) and the stage then stopped on ``[ERROR ODB-0269] Unable to open
  $::env(REPORTS_DIR)/eco_route_drc.rpt to write markers``, because ``tee`` substitutes nothing in the command
  it is given (commit e8b69f2).

A fifth run with that fix started on the same database after sign-off. Its router went through the same
iterations to 0 violations, and it wrote the eco variant's database and final report. Sign-off has not read that
database, and no timing figure of it is recorded here.

Sign-off therefore read the routed database before the ECO, the ``base`` variant.

Sign-off
--------

``signoff run signoff/sabie_fca.toml -D variant=base --record -j 10`` (signoff 1.6d), every check in both modes, in
43 minutes, from the checkout at commit 406b402 (whose bench is that of commit 9b6913b). Its own lines, with each check's time from the start of the run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        17 of 17 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  grid         7 of 7 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 373 s
   FAIL  electrical   13 of 14 items passed, 374 s
           fail pending/*: nothing fails under the pending row sabie_fca:electrical: remove the row
   PASS  corners      11 of 11 items passed, 378 s
   OPEN  slack        29 of 36 items passed, 380 s
           fail setup/func/SS: -0.087186 ns (at least 0), u_port0.u_pipe.c_pa[6]$_DFF_P_/QN to
                u_port0.u_pipe.w_row[219]$_DFF_P_/D; 628 of 50144 endpoints miss, by 26.05 ns in all
           fail hold/func/SS: -0.021942 ns (at least 0), scan_in[5] to u_port1.u_mesh.resp_head_entry[4][1]$_DFF_P_/SI;
                2 of 50006 endpoints miss, by 0.02884 ns in all
           fail hold/func/FF: -0.014584 ns (at least 0), scan_in[5] to u_port1.u_mesh.resp_head_entry[4][1]$_DFF_P_/SI;
                24 of 50006 endpoints miss, by 0.0631 ns in all
           (hold/func/TT -0.015436 ns, and the same three hold misses in shift)
   PASS  crossings    11 of 11 items passed, 388 s
   FAIL  lvs          7 of 8 items passed, 399 s
           fail pending/*: nothing fails under the pending row sabie_fca:lvs: remove the row
   PASS  macros       11 of 11 items passed, 558 s
   PASS  power        5 of 5 items passed, 586 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 969 s
   FAIL  routing      6 of 7 items passed, 1246 s
           fail pending/*: nothing fails under the pending row sabie_fca:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1356 s
           fail pending/*: nothing fails under the pending row sabie_fca:drc: remove the row
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1359 s
   OPEN  clocks       20 of 22 items passed, 2364 s
           fail slew/func/TT: 68.536 ps (at most 60), u_port1.u_pipe.u_store_buffer.mask_q[1][15]$_DFF_P_/CLK;
                18 of 23904 pins over
           fail slew/shift/TT: (the same)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sabie_fca:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sabie_fca (not signed off): 22 passed; failed: routing, drc, lvs, electrical, record; open: slack,
     clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The checks sdc, constrained, exceptions, rtl and goals passed as well. Each FAIL above fails only on its pending
row, which the run asks to remove: routing, DRC, LVS, the electrical checks and the record pass on this layout, and
their rows are gone from ``signoff/pending``. The drop in the slew misses (13 pins at the slow corner in run
``first-gds``, none now) comes from the 300 ps limit in the flow and the scan port buffers, and port skew passes
without the ECO's clock buffers.

Two misses remain open. Setup misses by 87.2 ps, since no setup repair runs after global routing and the ECO did
not complete. Hold misses by 21.9 ps on the path from ``scan_in[5]`` through its new port buffer to the first flop
of chain 5 behind a leaf gate, whose clock arrives at 763.5 ps against the port's reference of 645.9 ps. The clock slew miss is new: the leaf ``clknet_1_0__leaf__084567_`` below a
store-buffer clock gate of port 1 is a BUFx12f driving 8 flops spread over 25 x 46 um.

Own checks
----------

``make checks`` on the same layout, beside sign-off, ended with ``checks_summary: PASS, 49 items, 2 listed misses``.
SLVT share 5.3% (5,222 of 99,053 cells), flops behind clock gates 95.2%, macro enables in idle 0.20% (tag) and
0.00% (data), no control output unknown after any reset, and the scan flush through all 16 chains passed. The
standard-cell power with extracted parasitics was 16.272 mW under load, 4.130 mW in idle (25.4%, limit 15%) and
10.379 mW in partial load (63.8%, limit 60%). Both power misses stay listed.

What it decides
---------------

* The flow runs from an empty build folder to a clean route in 1 h 40 min on 8 threads, so a whole
  ``make signoff`` fits in a session once the ECO routes.
* The ECO's repairs close setup and hold on the routed database, and its routing has to treat a rewired or flipped
  cell as changed. The corrected script is the next run.
* The clock slew miss needs the long leaf split or its flops clustered, in the ECO or at the tree.
* Idle power needs the RTL change to the clock gating (run ``cts-leaf``).
