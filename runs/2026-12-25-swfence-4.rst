Run swfence-4: the six corrections laid out, with a seventh from their review
=============================================================================

This run took the ECO ``swfence`` from run ``swfence-3``'s unfinished layout to a routed database. On the way an
independent review of the six corrections found a seventh case, the review's gaps became four bench sequences, and
four faults of the ECO script came out and were mended. Release 1.0's databases from run ``swfence-3`` stayed in
the build folder, and every stage of release 1.0 was kept by its stamp.

The review and the seventh correction
-------------------------------------

A reviewer who had not written the corrections read them against the fault reports and the interface
specification, and probed them with sequences of its own. It found all six complete for the cases reported, and
found one more case of the second: the TLB stage took the port enable from a register sampled in every cycle, but
the TLB enable straight from CTRL. After one CTRL write that turns off both (0x33 to 0x22), a request handed on in
the next cycle went out on the disabled port untranslated, as a GETS at PA = VA. The probe saw it in 8 of 20 trials
on revision 2 and 4 of 20 on revision 1.

The first mend sampled the TLB enable in the TLB stage too. It put a new register in front of the translated
address, and the patch of that synthesis changed 1,115 cone roots where the previous one changed 144, so the run
was stopped during the proof. The mend that counts writes CTRL's TLB enable bits one ``clk_sys`` cycle after its
port enable bits, from a registered copy of the write, in ``fca_reg_control``. The TLB stage then meets both
changes at the same hand-on, and the flops keep their names::

   eco_patch: 27031 roots; 110 differ in simulation, 15613 others differ in structure and yosys-abc finds 36 of them changed
   eco_patch: yosys-abc proves the 266 patched roots equal to the new synthesis
   eco_patch: 116 registers and 4 clock gates added, 2 registers move to another clock
   eco_patch: 146 changed roots, 2592 cells added, 811 removed, 5922 nets touched

The review also named sequences that the bench lacked, each shown by a partial correction that the bench passed.
The bench patch now has ``tlb_ctrl_stream`` (14 errors on the previous RTL), ``tlb_ctrl_held`` (4 errors on a TLB
stage that follows the new enable only for held requests), ``soft_behind_full_channel`` (2 errors when a soft
access times out before it is sent) and ``reset_reg_in_resume`` (8 errors when a resume is allowed in the first
cycle of the front-end reset). ``signoff run signoff/sabie_fca_swfence.toml --only
lock,design,bench,coverage,mutants`` passes on the patched copy at commit 2b2a823 (bench 17 items, coverage 3,
mutants with the same two survivors as before).

Weaknesses that the review found and that stay:

* Four entries of the reply FIFO without the head register pass every run and probe, so the head register's
  purpose rests on timing alone.
* ``tlb_ctrl_stream`` meets the faulty cycle in 9 of 16 trials, and ``reset_reg_in_resume`` meets the resume cycle
  in 2 of 20.
* An INV injected between the beats of a DATA_M fill invalidates the row that beat 0 installed, and a later forward
  is answered without the store, on both revisions. The bench's home model reports such an INV as a protocol
  violation, and we believe no home that follows the protocol sends it, but the protocol model was not asked.

The ECO script
--------------

Four faults of ``flow/scripts/eco_swfence.tcl`` were found in this run, each on a trial that was stopped:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Effect and mend
   * - Repair estimated every net from placement
     - Hold repair saw 1,691 endpoints and ended at -21.4 ps on an untouched path (run ``swfence-3``). The
       extraction is read again after the first slew repair.
   * - Reading the extraction drops the estimates of the nets that it does not hold
     - The patch's nets were judged on their pin loads: a 95 um net read 0.5 fF. Repair ended at -9.9 ps setup
       and +2.0 ps hold, and the routed database read -333.5 ps setup (``u_regs.u_fence.error_code[2]``) and
       -54.4 ps hold. Each new or touched net is estimated again with ``est::estimate_parasitic_net``, and setup
       before repair then reads -355.6 ps, as the routed database did.
   * - An added clock gate hung on the nearest leaf
     - The reply FIFO's head register launched about 280 ps before the register block's delayed captures, and
       hold repair stopped at -26 ps. A gate now hangs on the clock net whose arrival, plus 50 ps, comes nearest
       the latest clock of the registers that its registers drive.
   * - That choice ignored clock gates above the net
     - The fourth gate, for two registers on the register block's gated clock, went above the block's gate. The
       candidate nets are now those behind the same gates as the nearest sibling gate's clock net.

Routing also gained a list of four pins (``eco/swfence/access_pins.txt``) that stopped the router with DRT-1231
in runs ``swfence-1``, ``swfence-3`` and this one. Their nets are routed again from the first start, and the first
start of the routed database above ran clean (0 markers, 0 antenna violations, 32:51 in detailed routing at 8
threads, peak 38.6 GB).

The layout
----------

With the fourth mend, setup before repair read -355.6 ps and hold -140.9 ps on the patch's paths, close to what
the first routed database showed. Repair inserted 45 slew buffers in 11 nets, 88 setup buffers and 168 resizes
(124 of them threshold voltage), and 95 hold buffers, after which hold stood at +2.0 ps, release 1.0's own worst,
on an untouched path. Nine base cells that repair had made wider took their old master back, the new cells were
legalized with every base cell held (largest move 4.9 um), and 2,824 cells were added in all, with 5,396 nets to
route. The first routing start stopped with DRT-1231 on ``u_port1.u_pipe.twb_row[82]``'s SE pin, an untouched net
not met before, in its first optimization iteration, and the recipe started again with that net added. The
second start routed the 5,401 nets clean (10,447 violations after the first iteration, 0 after the ninth, 30:51 in
detailed routing at 8 threads, peak 38.6 GB, 0 antenna violations).

``make swfence-timing`` then extracted the routed database and swapped 32 cells to their SLVT twins, 23 of them on
the register read data (``u_regs.u_control.access_rdata``) and 7 on the ports' ``w_inval`` paths::

   eco_swfence_vt: start, setup -36.78 ps, hold 1.89 ps, target setup 5.00 ps, hold floor 1.50 ps
   eco_swfence_vt: 32 cells swapped, setup 5.99 ps, hold 1.89 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database (flow's view, slow and fast corners)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
   * - release 1.0 (``eco/6_final.odb``)
     - +6.1
     - +2.0
     - 0
   * - first layout, repair blind to the patch's wires
     - -333.5
     - -54.4
     - 0
   * - this layout, routed and extracted
     - -36.8
     - +1.9
     - 0
   * - this layout after 32 SLVT swaps (``swfence/6_final.odb``)
     - +6.0
     - +1.9
     - 0

.. image:: 2026-12-25-swfence-4.png
   :width: 480
   :alt: sabie_fca after the ECO swfence of run swfence-4, with no router markers

Sign-off of this layout
-----------------------

``signoff run signoff/sabie_fca_swfence.toml --only
frozen,goals,slack,corners,parasitics,clocks,electrical,routing,antenna,placement,equiv,crossings,structure -j 12
--out build/signoff/swfence-layout`` at commit 919e213, on ``swfence/6_final.odb``::

   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  frozen       7 of 7 items passed, 198 s
   OPEN  equiv        5 of 6 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 235 s
   FAIL  electrical   11 of 13 items passed, 235 s
           fail slew/func/SS: 2 pins over; worst eco_swfence_cell_1566/B2 0.3202 ns (at most 0.32), eco_swfence_cell_1471/A1 0.32 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 238 s
   PASS  corners      11 of 11 items passed, 238 s
   PASS  crossings    11 of 11 items passed, 281 s
   PASS  routing      6 of 6 items passed, 838 s
   FAIL  clocks       20 of 22 items passed, 2108 s
           fail slew/func/TT: 84.213 ps (at most 60), u_port0.u_tlb.s1_error$_SDFF_PN1_/CLK; 1 of 24034 pins over
   ERROR goals        7 of 9 items passed, 0 s
   SIGNOFF FAIL sabie_fca_swfence (not signed off): 8 passed; failed: clocks, electrical, goals; open: equiv

Worst slack at sign-off, in ps:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Setup SS
     - Hold FF
     - Hold SS
   * - func
     - +6.0
     - +1.9
     - +3.5
   * - shift
     - +1272.1
     - +1.9
     - +3.5

equiv, tried again with signoff 1.6d, leaves the same 16 parity bits of the request FIFOs undecided as in run
``swfence-2``, so its ``tool:`` row in ``signoff/pending`` stands and ``scripts/equiv_points.py`` stands in.

goals passed the ECO's four targets and three more, and could not judge the two bench figures because the bench
was left out of the run. clocks fails on one added register: ``u_port0.u_tlb.s1_error`` took the clock net of the
nearest register of its clock in the synthesized netlist, ``xreq_error`` (51.3 um away), and the patch then moves
``xreq_error`` to another clock, so ``s1_error`` hangs alone on a gate output that has no buffer. Added registers
should take their clock net after the moves.

Two pins of the patch's cells miss the slew limit of 320 ps at the slow corner, by 0.2 ps and by less than 0.1 ps. Repair held
slew to the flow's 300 ps on placement estimates, and the routed wires came out longer. The timing stage swaps
cells only for setup, so it did not see them. The next step is to let it take the SLVT twin of a driver whose load
pins are over 310 ps, as it does for setup, and run the timing stage again.

``make swfence-checks FLOW_THREADS=4`` on the same database::

   checks_summary: PASS, 50 items, 0 listed misses
   CHECK equiv_points PASS 16/16 all

and its fault run, ``scripts/equiv_points.py`` against release 1.0's synthesis on the fence's registers, failed
with 0 of 4 as it must. The four-state check found 0 of 17 control outputs unknown, and all 16 scan chains flushed.

Not run on this layout: gatesim, size, rtl, macros, grid, power, ir, drc, lvs, sdc, constrained, exceptions,
rebuilt, levels, faults and record, a whole ``signoff run`` with ``--record``, the hand-off views and a clean
rebuild.
