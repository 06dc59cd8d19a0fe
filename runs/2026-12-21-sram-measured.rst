Run sram-measured: SRAM clocks by measured arrival, stopped in setup repair
============================================================================

The flow of commit d952f18 ran on 8 threads in ``build/flow``. Synthesis, floorplan and placement were kept from run
``layer-adjust`` (commit 112826c), whose stage inputs are unchanged, so the run started at the clock tree. It was
stopped during setup repair after the tree, and no database of it is kept.

SRAM clock pins
---------------

Each SRAM clock pin now joins the tree net whose measured pin arrival comes nearest 20 ps ahead of its branch's
mean. The first choice assumed 1.0 ps a micron, and three rounds on placement parasitics then corrected each macro
on its own measurement. Slow-corner arrivals at the pins after the last round:

.. list-table::
   :header-rows: 1

   * - Macro
     - Target (ps)
     - Pin arrival (ps)
   * - port 0 data0
     - 662.8
     - 589.6
   * - port 0 data1, data2, data3, tag
     - 662.8
     - 670.8, 678.6, 658.9, 662.7
   * - port 1 data0, data1, data2, data3, tag
     - 680.9
     - 680.9, 675.9, 680.3, 682.4, 679.7

Nine macros lie within 16 ps of their target. For port 0's data0 no net within 60 um arrives later than the one
chosen (542.2 ps at the driver, 55.2 um away), so it stays 73 ps ahead. Runs ``hold-repair`` and ``layer-adjust``
had missed by 40 to 120 ps with a fixed wire model.

Setup repair
------------

Before repair the stage read -238.8 ps of setup (clock-gate enables) and -95.3 ps of hold, as in run
``layer-adjust``. Setup repair then stalled at -70.4 ps on ``u_port0.u_tlb.s1_allowed`` for over 840 iterations,
and the run was stopped. The SRAM clocks are therefore not what held run ``layer-adjust`` back. The path, read
again in OpenSTA on the stage's database before repair (slow corner, placement parasitics)::

   Startpoint: u_port0.u_fifos.u_req_fifo.read_bin[0]$_SDFFE_PP0P_
   Endpoint: u_port0.u_tlb.s1_allowed$_DFF_P_
                         824.4  824.4   clock network delay (propagated)
        49   37.3   58.8   72.6 1011.2 v place16009/Y (BUFx8_ASAP7_75t_L)
        42   34.3   75.5   65.1 1085.8 v place16005/Y (BUFx5_ASAP7_75t_L)
                              1737.1   data arrival time
                         662.4 1662.4   clock network delay (propagated)
                              -123.1   slack (VIOLATED)

The data path from the FIFO's read pointer through its read multiplexer and the TLB's compare takes 913 ps, and
the read pointer is clocked 162 ps after the capturing register. The same path in run ``hold-repair``'s clock tree
database, after its repair, read -21.2 ps (launch 841.1 ps, capture 688.5 ps). The path leaves no room for the
skew between leaf clock gates, so the next change is to register the request FIFO's head in the RTL instead of
relying on repair.
