Run layer-reroute: detailed routing with M2 and M3 held back at global route
=============================================================================

This run took run ``hold-repair``'s global-route database (RTL of commit b58cca4, flow of commit d455192), routed it
globally again with the layer adjustments of commit 112826c (``flow/scripts/fastroute.tcl``: 0.50 on M2, 0.40 on
M3, 0.20 above) and no repair, and gave it to detailed routing on 8 threads (``build/e1``, scripts outside the
flow). It asks one question: do the adjustments make detailed routing converge? It was stopped in the second
iteration.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, run hold-repair
     - Usage, this run
   * - M2
     - 35.30%
     - 41.73% of a capacity cut by half
   * - M3
     - 41.25%
     - 45.60%
   * - M4
     - 23.22%
     - 28.23%
   * - M5
     - 16.33%
     - 22.55%
   * - M6, M7
     - 12.26%, 1.28%
     - 12.23%, 2.39%

Demand on M2 fell from 312,124 to 244,685 and on M3 from 529,766 to 448,481, with no overflow and the same wire length
(961,165 um). With the new parasitics the flow's estimate read -9.08 ps of setup and -11.87 ps of hold.

Detailed route
--------------

The first iteration took 1 hour 54 minutes and 37.6 GB, as in run ``hold-repair``, and ended with 33,711 violations
against 39,636::

   [INFO DRT-0199]   Number of violations = 33711.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      0    411      0    408      0     19      0      3
   EOL                  0      0   1274      0    250      0    160      0     30      0      2      0
   Metal Spacing      143      0    733      0   1795      0    776      0    371      0      9      0
   Recheck             42      0   7068      0   4596      0   1032      0    103      0      2      0
   Short                0      2   2347     92    698     32    515     46    235      1     22      0
   eolKeepOut           0      0   8754      0    882      0    717      0    135      0      6      0
   [INFO DRT-0267] cpu time = 14:39:42, elapsed time = 01:53:44, memory = 35946.67 (MB), peak = 37591.87 (MB)

The second iteration had reached 20% after 33 minutes, which puts it near three hours, and the run was stopped. The
adjustments cut the violations by 15% and moved wire from M2 and M3 up to M4 and M5, but they do not make detailed
routing converge in a session.

Cell density
------------

The cells' area in bins of 5.4 um on this database (placement density target 0.60) reads a median of 56%, a 90th
percentile of 68% and a maximum of 84%, while 260 of the 1,287 bins hold less than 10%. The standard cells, with
the tree and the repair buffers, fill 45% of the core outside the macros (16,306 um2), so the placer packed them to
its target and left the rest nearly empty. Most
violations are on M2 and M3, where pin access competes with the wires, so the next runs lower the density target
instead of the layer capacities.
