Run route-probe: detailed routing on windows of the design, with and without the tree's rules
=============================================================================================

Detailed routing of the whole design had taken 1 h 54 min to 2 h 44 min for its first iteration on 8 threads (runs
``layer-reroute`` and ``density-045``), too slow to find the cause by whole runs. This run routed windows of the
probe database of run ``density-045`` (``build/d45x``, RTL of commit 6d613d1, its clock tree without repair) with
``flow/scripts/route_probe.sh``: instances whose centre lies outside the window are removed (the macros stay), nets
left with fewer than two instance pins go too, then global routing with the flow's layer adjustments and detailed
routing run on the rest, each probe on 4 threads. Nets that leave a window are cut, so a window routes more easily
than the same area in the whole design; the figures compare probes with each other, not with whole runs.

Probes
------

The machine's load differed between probes (two to four probes and a flow stage side by side), so times compare
best between probes that ran together; ``logic`` and ``logic-rerun`` ran with the tree's rules, ``logic-no-ndr``
without them.

.. list-table::
   :header-rows: 1

   * - Probe
     - Window (um)
     - Cells kept
     - Change
     - First iteration
     - Violations
   * - channel
     - 14-34 x 40-135 (port 0's first data-macro channel)
     - 2,271
     - none
     - 471 s
     - 362
   * - logic
     - 100-160 x 0-45 (south centre, dense logic)
     - 7,963
     - none
     - 1,692 s
     - 2,544
   * - north
     - 35-100 x 130-197 (port 0's mesh interface and coherence logic)
     - 13,507
     - none
     - 2,136 s
     - 3,755
   * - empty
     - none: macros and power grid only
     - 10
     - none
     - 278 s
     - 19 (V4 cut spacing at the data macros' pins near x = 65.5 and 193.2 um)
   * - logic, grid at 10.8 um
     - as logic
     - 7,963
     - M5, M6 and M7 straps at a 10.8 um pitch in place of 5.4
     - 1,700 s
     - 2,401
   * - logic, no rules
     - as logic
     - 7,963
     - the non-default rules of 232 clock nets taken off
     - 745 s
     - 2,202
   * - north, no rules
     - as north
     - 13,507
     - the non-default rules of 336 clock nets taken off
     - 1,116 s
     - 3,384
   * - logic-rerun
     - as logic
     - 7,963
     - none, run beside ``logic, no rules``'s load
     - stopped at 80% after 17 min 50 s (``logic, no rules``: 80% after 7 min 24 s)
     - 1,374 at 80%

The clock tree's nets carry a non-default rule of double spacing (``CTS_NDR_*``, 2,424 nets in this database).
Without it the first iteration ran in 44% of the time on the logic window and 52% on the north window, and left
13% and 10% fewer violations. A sparser grid saved no time and 6% of the violations. In the logic window's
report, violations lay about twice as densely within 1 um of each M5 strap pair (the M2-to-M5 via stacks) as
elsewhere. The data-macro channel routed no worse per cell than the logic.

Convergence without the rules
-----------------------------

The logic window without the rules, routed on to its fourth iteration::

   iteration 0   2,202 violations   cpu 44 min 23 s   elapsed 11 min 46 s
   iteration 1     231 violations   cpu 49 min 26 s   elapsed 13 min 00 s
   iteration 2      99 violations   cpu 12 min 29 s   elapsed  3 min 30 s
   iteration 3       0 violations   cpu  2 min 14 s   elapsed     59 s

The north window without the rules (``flow/scripts/route_probe.sh`` of commit 71bf4a1, on the same database)
converged likewise::

   iteration 0   3,384 violations   cpu 54 min 18 s   elapsed 14 min 00 s
   iteration 1     469 violations   cpu 58 min 15 s   elapsed 15 min 31 s
   iteration 2     294 violations   cpu 21 min 12 s   elapsed  5 min 40 s
   iteration 3      14 violations   cpu  8 min 18 s   elapsed  2 min 18 s
   iteration 4       0 violations   cpu     13 s      elapsed     10 s

Scaled by cell count (8,000 of about 103,000 instances), the whole design would need about 23 CPU hours, some
three hours on 8 threads; this is an estimate, not a run.

What the flow takes from it
---------------------------

``flow/scripts/grt_pre.tcl`` (commit e2acd97) takes the tree's non-default rules off every net before global
routing. The clock nets then route at the normal spacing, and their coupling is counted by extraction at sign-off
like any other net's. The grid stays at 5.4 um, which the IR estimate of run ``first-placement`` was made with.

The database also showed the tree's size: 4,656 BUFx12f cells, each also the leaf buffer, and (in run
``first-gds``'s tree) 1,548 dummy loads that the tree builder adds to balance branches.
