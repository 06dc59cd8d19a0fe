Run cts-leaf: smaller leaf buffers and no dummy loads in the clock tree, judged by power
=======================================================================================

Idle standard-cell power stood at 22.5% of full load (limit 15%) in run ``hold-repair``. This run asked how much of
it the clock tree's own make-up costs. It took run ``first-gds``'s placement (RTL of commit 6d613d1, flow of commit
e2acd97) through the flow's clock-tree stage on 4 threads in a scratch folder (``build/cts2``), with the tree
builder's arguments given on the command line::

   CTS_ARGS = -sink_clustering_enable -repair_clock_nets
              -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
              -sink_clustering_buffer BUFx4_ASAP7_75t_L -dont_use_dummy_load -apply_ndr none

The flow's own tree (run ``first-gds``) uses BUFx12f as leaf buffer too and adds dummy loads to balance branches.
``scripts/power_ratio.py`` then measured both trees' databases the same way: the bench's workload, idle and partial
runs replayed on the netlist, placement parasitics, typical corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's tree (``first-gds``)
     - cts-leaf
   * - clock buffers the builder created
     - 3,620, and 1,548 dummy loads, 364 delay buffers
     - 4,008, no dummy load, 381 delay buffers
   * - BUFx12f / BUFx8 / BUFx4 cells in the database
     - 3,226 / 1,177 / 263
     - 2,891 / 924 / 736
   * - branch means after alignment (free, port 0, port 1, register block)
     - 687, 686, 684, 674 ps
     - 741, 744, 729, 726 ps
   * - setup before repair / after setup repair / after hold repair (ps)
     - -313.0 / -7.1 / -7.9
     - -316.8 / -8.4 / -10.7
   * - hold before / after repair (ps), cells added
     - -83.9 / +3.0, 2,886
     - -96.1 / +3.5, 2,993
   * - standard-cell power: workload / idle / partial (mW)
     - 14.934 / 3.496 / 9.381
     - 13.960 / 3.309 / 8.853
   * - clock-tree power: workload / idle (mW)
     - 6.762 / 2.345
     - 5.767 / 2.154
   * - idle / partial ratio
     - 23.4% / 62.8%
     - 23.7% / 63.4%

The smaller leaves and the missing dummy loads save 1.0 mW of the tree's power under load, but only 0.19 mW in idle,
so both ratios get slightly worse. The BUFx12f cells are mostly not leaves: each of the 749 leaf clock gates drives an
H-tree of its own, of several BUFx12f levels for some 32 registers.

Where idle power goes
---------------------

In the idle window of the flow's tree, 3.496 mW split into 2.345 mW in the clock tree, 1.054 mW in registers and
0.098 mW in logic. Of the 23,904 registers, 565 are clocked in more than half of the idle cycles (from the idle
run's SAIF, pin ``CLK``): 188 in each mesh interface, 57 in each port's FIFOs, 50 in the register block's channels,
and 20 in resets, fence and control. The rest sit behind leaf gates that stay closed, but the tree above those 749
gates runs on: the free-running branch (10,091 registers) has no gate of its own. To reach 15% the idle figure must
fall to about 2.2 mW. Gating the free branch's upper tree, or giving the mesh and FIFO registers a coarse gate like
the ports', is an RTL change; it is not made here.

The change is not taken into the flow: it gains no ratio, and the tree's later latency costs setup.
