Run swfence-6: the request FIFOs' parity cones from the patched synthesis, and the bench's reset pins
=====================================================================================================

This run lays out the RTL patch of run ``swfence-5`` once more as one ECO on release 1.0's final database. The RTL
patch is unchanged. The ECO now copies the request FIFOs' parity cones whole from the patched RTL's synthesis, so
that ``signoff``'s equiv can compare them, and the bench patch drives the tile's reset pins in a way that
``signoff``'s mutant model follows. Both ``tool:`` rows of run ``swfence-5`` are gone, and ``signoff/pending`` is
empty. Release 1.0's databases in the build folder were kept by their stamps.

Function checks
---------------

In run ``swfence-5`` the mutants check failed before drawing a mutant: its model of the RTL sets the two reset
flops drawn for lost-reset mutants through a net ``rst_sys_n | select``, and under Verilator 5.046 that model missed
short ``rst_sys_n`` pulses in the reset_fab run with no mutant on. A small bench with a class writing the pin through
a virtual interface, built with the same options, did not show the fault, so its exact cause in the simulator is
not known. The bench's top module now drives the tile's three reset pins from edge-triggered processes that follow
the interface. With that, the same model built by hand from ``signoff``'s files passed all 12 runs with no mutant
on, and ``signoff run signoff/sabie_fca_swfence.toml --only mutants`` passed::

   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Its draw held a survivor that the stand-in configuration of run ``swfence-5`` could not draw: mutant 17,
``u_resets.u_sys.stage2`` without its asynchronous set, under which the tile's ``clk_sys`` logic enters reset one
edge late. The mesh monitors now check that the mesh pins read 0 at the second ``clk_sys`` edge after ``rst_sys_n``
falls between two edges, as *Sabie-FCA interface specification*, section "Clocks and pins", gives. Under mutant 17
the fence, reset_fab and reset_sys runs fail (``BENCH FAIL mesh0 @50347500: tx pins not 0 after the first edge after
rst_sys_n fell``), and all 12 runs pass with no mutant on. The two survivors left are those listed in *Sabie-FCA
verification*, section "Mutants". ``signoff/sabie_fca_swfence_keep.toml``, which stood in, is removed.

The patch
---------

``signoff``'s equiv left 16 registers undecided on run ``swfence-5``'s layout: bit 0 of each entry of the two
request FIFOs, which takes ``pin_parity_ok``, the parity of the whole request. The patched RTL's synthesis builds that
parity tree in another order than release 1.0's, and the layout kept release 1.0's tree, since ``eco_patch.py``
proved the two equal. ``eco_patch.py --rebuild`` now copies the cones of the registers listed in
``eco/swfence/rebuild_roots.txt`` whole from the new synthesis, with no database net reused by signature inside
them::

   eco_patch: 27031 roots; 114 differ in simulation, 16183 others differ in structure and yosys-abc finds 36 of them changed
   eco_patch: 16 roots equal in function take the new synthesis's cone whole
   eco_patch: 310 patched roots, 0 of them not equivalent
   eco_patch: yosys-abc proves the 310 patched roots equal to the new synthesis
   eco_patch: 116 registers and 4 clock gates added, 2 registers move to another clock
   eco_patch: 166 changed roots, 3052 cells added, 1137 removed, 7163 nets touched

That is 340 cells more and 340 more removed than run ``swfence-5``'s patch, for the two parity trees. Before
routing, ``signoff run signoff/sabie_fca_swfence.toml --only equiv`` on the patched and placed database
(``eco_edits.odb``, given as the variant's final database) passed all 6 items in 45 s, where it had left the 16
registers undecided.

The layout
----------

The patch and routing ran at the scripts of commit be55850, the timing stage at commit 85bae55. Setup before repair read -229.4 ps and hold -138.9 ps, as in run
``swfence-5``. Repair inserted 65 slew buffers in 20 nets, 52 setup buffers, 162 resizes (148 of them threshold
voltage) and 72 hold buffers, and five base cells took their old master back; 3,262 cells were added in all, with
6,269 nets to route.

The first layout of this patch (at commit ad3c54f) stopped twice in the router's 2nd optimization iteration with
DRT-1231, on ``u_port1.u_fifos.u_req_fifo.entry[2][31]/SE`` and then ``u_port0.u_fifos.pin_data[25]/SE``, and
routed clean on its third start. Both pins belong to nets outside the touched set, as in every earlier case. The
first flop has an XNOR of the rebuilt parity tree beside it; the second, a leaf of that tree, has the same
neighbours as in release 1.0's database. Its timing stage then
stopped at +4.58 ps against the target of 5 ps: port 1's ``w_inval`` path, the last one, had every cell that
gains swapped. The two pins are now in ``eco/swfence/access_pins.txt`` and the target is 4 ps (commit be55850).
The ECO stage ran again from the patch, since the pins' file is one of its inputs, and this time the router ran
clean on its first start (12,105 violations after the first pass, 0 at the end, 29:32 in detailed routing at 8
threads, peak 38.6 GB). The timing stage gave nine flops of the reply FIFO their RVT twins for hold and swapped 17
cells to SLVT for setup, 12 of them on port 1's ``w_inval`` path::

   eco_swfence_vt: start, setup -47.95 ps, hold -1.55 ps, target setup 4.00 ps, hold floor 1.50 ps
   eco_swfence_vt: 17 cells swapped, setup 4.58 ps, hold 1.61 ps

A first whole sign-off of that database (commit a4973ce) failed only electrical: the 71 loads of ``net16199``, the
scan enable of 16 clock gates and of the reply FIFO's added ``read_data`` flops, read up to 328.3 ps of slew at the
slow corner against 320, the figure that the timing stage's own STA gave too. Its last step now gives the driver of
any net with a pin over 310 ps its SLVT twin under the same hold floor and guard, and fails if a pin stays over
(commit 85bae55). Run again on the routed database, the stage swapped ``place16202`` (``BUFx5``) and nothing else
changed::

   eco_swfence_vt: place16202 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL for slew, _150244_/SE at 328.31 ps, hold 1.61 ps
   eco_swfence_vt: 18 cells swapped, setup 4.58 ps, hold 1.61 ps

With the bar at 300 ps on that result, the step fails as it must (``19 pins over the slew bar of 300 ps``: the
driver has no faster twin left).

.. image:: 2026-12-26-swfence-6.png
   :width: 480
   :alt: sabie_fca after the ECO swfence of run swfence-6, with no router markers

Sign-off of this layout
-----------------------

``signoff run signoff/sabie_fca_swfence.toml --record -j 8`` at commit 85bae55 ended::

   SIGNOFF PASS sabie_fca_swfence: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run ``swfence-5``
     - This run
   * - setup, func, slow corner
     - +6.1 ps
     - +4.6 ps (port 1's ``c_pa[6]`` to ``w_inval``)
   * - hold, fast corner
     - +1.6 ps
     - +1.6 ps
   * - clock pin slew at the typical corner (limit 60 ps)
     - 53.7 ps
     - 53.7 ps
   * - ``clk_sys`` port register skew, slow corner (limit 50 ps)
     - 28.5 ps
     - 28.3 ps
   * - slew at the slow corner (limit 320 ps)
     - 300.2 ps
     - 307.8 ps
   * - cells added, removed, moved, nets rerouted
     - 2,910, 797, 2, 7,053
     - 3,250, 1,137, 2, 8,097
   * - IR drop, VDD and VSS
     - 1.33% and 1.25%
     - 1.33% and 1.25%
   * - equiv
     - open, 16 registers undecided
     - pass, 6 of 6 items
   * - mutants
     - open (model fails with no mutant on)
     - 28 of 30, 20 of 20 control
   * - DRC, LVS, gate-level simulation, RTL comparison
     - pass
     - pass

``make swfence-checks`` on this layout: 49 items and no miss (``scripts/equiv_points.py`` no longer runs), with the
four-state check at 0 of 17 control outputs unknown, all 16 scan chains flushed, SLVT share 5.7%, gated flops
96.7%, idle power 13.1% and partial load 57.8% of full load. The hand-off views were written to
``build/handoff-swfence`` with run name ``swfence-6`` and read back (52 items, none failing). ``runs/signoff.csv``
holds the run's figures.

Not run: a clean rebuild of both releases from a fresh clone, and ``signoff run --release`` on this layout.
