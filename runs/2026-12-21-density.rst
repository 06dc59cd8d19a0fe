Run density-045: a lower placement density, and a routing probe on it
=====================================================================

This run took the synthesized netlist and floorplan of run ``gate-split`` (RTL of commit 6d613d1, flow of commit
7901101) through placement and the clock tree on 4 threads with a placement density target of 0.45 in place of 0.55,
set on the command line (``build/d45``). A probe then took its placement through the clock tree without repair,
global routing with the flow's layer adjustments and one iteration of detailed routing on 8 threads (``build/d45x``),
to compare with run ``layer-reroute``.

Cell density in bins of 5.4 um, on the placed databases (before the tree) and on run ``layer-reroute``'s global-route
database:

.. list-table::
   :header-rows: 1

   * - Database
     - Median
     - 90th percentile
     - Maximum
   * - layer-reroute, density 0.60, after the tree and repair
     - 56%
     - 68%
     - 84%
   * - gate-split, density 0.55, placed
     - 49%
     - 56%
     - 67%
   * - density-045, placed
     - 45%
     - 50%
     - 57%

Clock tree and repair
---------------------

The tree's mean arrivals rose to 733 to 758 ps at the slow corner (694 ps in run ``gate-split``), as the registers
spread further. Setup read -399.2 ps and hold -100.6 ps before repair. Setup repair took 40 minutes and stopped at
-48.0 ps on port 1's tag write row, and hold repair added 4,373 cells and left setup at -49.6 ps and hold at +1.9 ps.
Read again in OpenSTA on the stage's database, the tag write row path of port 0 shows where the time goes: its
launching register is clocked 141 ps after the capturing one::

   Startpoint: u_port0.u_pipe.c_pa[8]$_DFF_P_
   Endpoint: u_port0.u_pipe.w_row[159]$_DFF_P_
           868.6  868.6   clock network delay (propagated)
                 1744.5   data arrival time
           727.3 1727.3   clock network delay (propagated)
            81.1 1778.4   clock reconvergence pessimism
                   14.8   slack (MET)

Routing probe
-------------

Global routing used 48.6% of the reduced M2 capacity and 51.2% of M3, with no overflow and 1,035,916 um of wire (8%
more than at 0.60). Detailed routing's first iteration took 2 h 44 min and 39.5 GB and ended with
33,386 violations, against 1 h 54 min and 33,711 in run ``layer-reroute``, nearly all again on M2 and M3::

   [INFO DRT-0199]   Number of violations = 33386.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             20      0   6079      0   3716      0    976      0    180      0     11      0      0
   Short                0      1   2386     97    778     18    500     63    338      6     31      2      6
   eolKeepOut           0      0   9420      0    898      0    682      0    165      0     15      0      0

So the cell density is not what holds detailed routing back. The probe was stopped as its second iteration began,
before it wrote its violation report, so where the violations lie is not yet known.

Clock gates of two registers or more
------------------------------------

402 of the 749 leaf clock gates in the synthesized netlist gate a single register. A trial synthesis with Yosys's
``clockgate -min_net_size 2`` (a copy of ``flow/scripts/synth.tcl`` outside the repository, ``build/mns``) left 347
gates and 92,585 cells, and by a count of clock pins behind gates 91.0% of the flip-flops stay gated. Taken through
placement (density 0.55) and the tree without the gate split, it read -331.4 ps of setup and -160.4 ps of hold
before repair, and setup repair stood at -38.1 ps on port 1's tag write row after 1,080 iterations, when this record
was written, about where run ``fifo-head`` stalled. The trial does not change the worst path, and the flow keeps
every clock gate.
