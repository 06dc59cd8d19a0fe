Runs fifo-head and gate-split: the registered FIFO head, and wide clock gates split
===================================================================================

Both runs took the RTL of commit 6d613d1, whose request FIFOs have a registered head, from synthesis on 4 threads in
``build/flow``. Run ``fifo-head`` used the flow of commit 83a288d and run ``gate-split`` that of commit 7901101,
which splits leaf clock gates of more than 32 registers before the tree. Both kept the same synthesis (91,530
cells, 27,172 um2 with the macros), floorplan and placement (density target 0.55), and both were stopped during
setup repair after the tree. No database of either is kept.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner
     - fifo-head
     - gate-split
   * - clock gates split, copies added
     - none
     - 161, 801
   * - setup before repair
     - -313.0 ps, 4,841 endpoints
     - -461.3 ps, 6,094 endpoints
   * - hold before repair
     - -83.9 ps
     - -88.0 ps
   * - setup repair when stopped
     - -39.3 ps after 418 iterations
     - -46.2 ps after 1,080 iterations
   * - worst endpoint then
     - ``u_port0.u_pipe.w_row[77]``
     - ``u_port0.u_pipe.w_row[204]``

The TLB compare no longer appears among the failing paths. Before repair, the worst setup paths of run
``fifo-head`` end on the enables of wide clock gates, for example the gate of 185 registers of port 0's request FIFO
head, whose clock pin the tree reaches about 260 ps ahead of its registers (required time 1,409.9 ps, enable at
1,722.9 ps). Splitting the gates brought their clock pins to within about 130 ps of the registers, but the enable
nets then drive up to eight gates across the cluster, and one AND3x1 reached a slew of 490 ps::

   Endpoint: _151629__split5 (rising clock gating-check end-point clocked by clk_sys)
       8   30.74  489.72  222.55 1882.49 ^ _142647_/Y (AND3x1_ASAP7_75t_R)
                          557.53 1557.53   clock network delay (propagated)
                                 -461.28   slack (VIOLATED)

Repair removes most of that, and both runs then stall on the same register, port 0's tag write row (``w_row``),
which takes the tag SRAM's read data through the hit compare and the state change, so the split brings no gain in
the worst slack. The SRAM clock pins came within 9 ps of their targets, except
port 0's data1 at 38 ps ahead in run ``fifo-head``, and within 6 ps in run ``gate-split``.
