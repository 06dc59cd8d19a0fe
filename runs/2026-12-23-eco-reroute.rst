Run eco-reroute: the ECO routed from its guides, setup margin 40 ps at global route and in the ECO
==================================================================================================

This run took the RTL of commit e45f6de, unchanged since run ``full-signoff``, from an empty ``build/`` in a checkout
of its own, with::

   make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=8 SIGNOFF_ARGS="--record -j 12"

It started at 06:35 from commit da34bfc. The checkout moved to commit c1d1da7 (the ECO's routing, below) at 07:11
and to commit 8bf45a1 (``signoff/pending`` emptied) at 07:26, both during global routing, and neither changes a file
that a stage before the ECO reads. The first ECO, with a setup margin of 10 ps, was stopped at 08:46 before its
routing, for the reason given below. The checkout then moved to commit 51a4e02 (ECO setup margin 40 ps) and the same
``make signoff`` started again at 08:47. Its stage stamps kept synthesis to the final report ("inputs unchanged,
kept"), so those stages are what commit 51a4e02 gives from an empty folder. The second ECO pass then stopped in
OpenROAD (below), which stopped ``make signoff``. The sign-off ran at 10:17 on the first pass's layout from commit
6c98e7a, by the two targets that ``make signoff`` runs after the flow::

   make -k -j2 --output-sync=target signoff-checks signoff-run SIGNOFF_ARGS="--record -j 12"

and the hand-off views of commit 8b2c6c8 were written from the same database (``make -f flow/flow.mk
flow-handoff-run flow-handoff-check HANDOFF_RUN=eco-reroute FLOW_THREADS=2``).

Up to global routing
--------------------

Synthesis, floorplan, placement and the clock tree gave the same figures as run ``clock-budget`` (the tree stage's
``cts_balance`` lines are equal, ``clk_sys`` registers 531.7 to 583.9 ps around a 559.4 ps target). Global routing
read -68.79 ps before repair, as in run ``clock-budget``. With the setup margin raised from 20 to 40 ps, the repair
over all 1,251 failing endpoints stalled at +20.1 ps with 127 endpoints still under the margin (the tag write row
and two leaf gates' enables), and hold repair then added 190 cells. The stage took 35.7 min against 24.6 min, for
+2.3 ps::

   worst slack max -68.79
   tns max -20253.08
       final |       0 |    1348 |      173 |     45 |   135 |    +0.1% |   20.064 |    -4485.5 |        0.0 |    127 | _150438_/ENA
   grt_post: hold repair added 190 cells
   worst slack max 18.98
   worst slack min 5.01
   grt_post: setup worst slack 19.0 ps at global route, limit -25.0 ps

No overflow (M2 43.7%, M3 47.3%, 972,441 um). Detailed routing ended with 0 violations in 50 min (peak 39.8 GB),
and the final report's extraction read setup -17.84 ps, hold -9.20 ps and TNS -669.1 ps, 37 ps below global
routing on the worst endpoint.

The ECO's routing
-----------------

In run ``clock-budget`` the ECO's routing of the touched nets stopped with ``DRT-1231`` on
``u_port1.u_pipe.twb_row[177]$_DFF_P_/SE``, and its retry in the same session ended on 1,584 markers that no
iteration worked on. Routing that run's edited database in a session of its own (commit da34bfc, on run
``clock-budget``'s build folder) met the same picture, so the cause was not the aborted attempt's state::

   eco_route: 0 listed nets, 0 wires destroyed, 2504 nets to route
       Completing 30% with 1584 violations.
   [ERROR DRT-1231] Pin u_port1.u_pipe.twb_row\[177\]$_DFF_P_/SE does not have access point

Of that run's 735 shorts, 725 name two nets: 676 a touched net and one that kept its wire, 28 two touched nets and
21 two untouched ones (read against the edited database of the trial, which has the same 2,503 touched nets). Of
the 1,174 nets that the markers name, 727 kept their wires, and the router did not take those up again. Commit c1d1da7 therefore routes
every signal net again from its guides in a session of its own (``flow/scripts/eco_route.tcl``), and fails on any
marker that is left. In this run that took 49.5 min (peak 38.3 GB) and left no marker::

   eco_route: 99376 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: 0 router markers

The ECO's setup margin
----------------------

The first ECO, with the 10 ps margin of earlier runs, found 204 endpoints under it and closed them all with one
pin swap, which took the tag write row from -17.8 to +21.1 ps on its own figures. A net that repair edits loses its
extracted parasitics and is timed from its global route, which read 37 ps better than extraction on this run's worst
endpoint and up to 39.8 ps on run ``clock-budget``'s 100 worst. That ECO was stopped and the margin set to 40 ps
(commit 51a4e02). The second ECO found 249 endpoints under 40 ps and ended at +27.8 ps on its own figures, with 17
still under the margin::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -17.837 |   -16057.6 |     -669.1 |    249 | u_port0.u_pipe.w_row\[149\]$_DFF_P_/D
    final |       0 |     144 |       22 |      6 |    54 |    +0.0% |   27.763 |   -16008.8 |        0.0 |     17 | u_port0.u_pipe.w_row\[147\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 100 hold buffers.
   eco: 776 changed cells, 1438 with their neighbours, 3316 nets to route again

After routing, the flow's extraction of the first pass read setup -6.5 ps and hold +0.5 ps with no electrical
violation, so the estimate was 34 ps better than extraction again. The second pass then stopped in its first
``repair_design``, before any edit::

   eco: pass 2 reads setup -6.5 ps, hold 0.5 ps, 0 slew, capacitance and fanout violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12212/Y' and net 'net12209' at grid (60135, 138795): found route to 7 pins, expected 8

``net12209`` is a BUFx12f placement buffer's output with eight loads within 10 um, untouched by the ECO. The first
pass ran the same ``global_route`` and ``repair_design`` on the routing stage's database without this error.

Sign-off
--------

``signoff run signoff/sabie_fca.toml --record -j 12`` on the first pass's layout ended ``SIGNOFF OPEN``, with 26
checks passing and setup at the slow corner the one open item, listed in ``signoff/pending``::

   fail setup/func/SS: -0.00647 ns (at least 0), u_port0.u_pipe.c_pa[8]$_DFF_P_/QN to u_port0.u_pipe.w_row[147]$_DFF_P_/D; 17 of 50174 endpoints miss, by 0.04951 ns in all
   SIGNOFF OPEN sabie_fca (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run full-signoff (second ECO) against this run
   :header-rows: 1

   * - Item
     - Limit
     - Run full-signoff
     - This run
   * - setup, ``func``, slow corner
     - >= 0
     - -35.4 ps, 219 endpoints, -2.90 ns
     - -6.5 ps, 17 endpoints, -49.5 ps
   * - hold, slow and fast corners
     - >= 0
     - +4.8 ps, +4.6 ps
     - +3.8 ps, +0.5 ps
   * - port skew ``clk_sys``, slow, typical, fast
     - 50 ps
     - 72.6, 61.4, 56.1 ps
     - 28.6, 22.6, 19.3 ps
   * - clock slew, typical corner
     - 60 ps
     - 54.7 ps
     - 53.6 ps
   * - slew, slow corner
     - 320 ps
     - 333.4 ps on 29 pins
     - 289.6 ps
   * - static IR drop, VDD and VSS
     - 2.4%
     - 1.33% (9.32 mV), 1.40% (9.78 mV)
     - 1.33% (9.3 mV), 1.26% (8.8 mV)
   * - power, workload at the typical corner
     - none
     - 101.4 mW
     - 99.4 mW
   * - cell area, placed cells
     - none
     - 16,260 um2, 97,086
     - 16,130 um2, 97,093

DRC, LVS, routing, parasitics, electrical and clocks pass on this layout. The own checks (``make checks``) passed,
49 items, among them idle at 12.9% and partial load at 57.5% of full load, and scan flush through all 16 chains.

Hand-off views
--------------

``flow-handoff-run`` and ``flow-handoff-check`` of commit 8b2c6c8 wrote the views from this layout into
``build/handoff/`` and read them back: 52 items passed and none failed, among them the Liberty models against the
netlist on six ports at the three corners within 2 ps. The power report of those views, typical corner, macros at
their fixed figures:

.. list-table:: Hand-off power (mW)
   :header-rows: 1

   * - Run
     - Clock tree
     - Registers
     - Logic
     - Macros
     - Total
   * - workload
     - 4.940
     - 3.739
     - 4.025
     - 66.0
     - 78.704
   * - partial
     - 3.006
     - 2.201
     - 2.104
     - 66.0
     - 73.311
   * - idle
     - 0.954
     - 0.582
     - 0.109
     - 66.0
     - 67.645

The clock tree is 39% of standard-cell power under load (4.94 of 12.70 mW), against 45% in run ``cts-leaf``.

What is open
------------

* Setup misses by 6.5 ps on the tag write row. The ECO repairs on global-route estimates of the nets that it edits,
  and they read 34 ps better than extraction here even with the 40 ps margin. The second pass, which would have
  repaired from the first pass's extraction, stopped on RSZ-0074 before any edit.
* Hold at the fast corner has 0.5 ps left (``w_row[99]`` to ``twb_row[99]``), against 4.6 ps in run
  ``full-signoff``.
* The margin of 40 ps at global route was not reached; the repair stalls near +20 ps on the same endpoints in both
  runs, so the margin bought 2.3 ps for 11 minutes.
* The run is not one uninterrupted ``make signoff`` at one commit: its checkout moved three times and it was
  restarted once, as described above. No hand-off view of this run is a release.
