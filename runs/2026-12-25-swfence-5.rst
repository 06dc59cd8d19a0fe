Run swfence-5: reset synchronizers set by their pins, with the six corrections and the ECO script's mends
=========================================================================================================

This run lays out revision 2 again on release 1.0's final database, one ECO with the six corrections of run
``swfence-4``, its seventh, and a new one for resets of the minimum length. The ECO script also took the mends
that run ``swfence-4``'s sign-off asked for. Release 1.0's databases in the build folder were kept by their stamps.

Short resets
------------

A reset pin reached its domain only through a two-flop synchronizer that also sampled the assertion. A
``rst_fab_n`` of two ``clk_fab`` cycles therefore reached the fabric pin registers and ``fabN_req_ready`` at the
third edge, after the pin had risen, and ``rst_sys_n`` reached them through the reset bridge at about the fifth.
In the first ``clk_fab`` cycles after the pin rose, the request port still took a load and never answered it, load
data and a PLAIN write's down message from before the reset came out, and a CPU-bound push sent in the first cycle
with ``fabN_req_ready`` high was dropped.

Each ``fca_reset_sync`` now has its two flops set by the pin and releases on the second clock edge after the rise,
and ``rst_sys_n`` sets the target flops of both reset bridges directly, so each domain is in reset from the fall of
its pin until both copies of the reset have ended. The rest of the tile keeps its synchronous resets. ASAP7's
``DFFASRHQNx1`` has no scan twin, so these twelve flops leave their scan chains. ``eco/swfence/sdc`` adds bounds on
the paths from each reset pin to the set pins and through them, one capture period after the pin's arrival.

Three sequences at the end of the reset_fab run sweep ``rst_fab_n`` of two ``clk_fab`` cycles and ``rst_sys_n`` of
two and three ``clk_sys`` cycles over four ``clk_fab`` periods and four phases. They were written from the
specification, separately from the mend. On the RTL without the mend each fails in every trial::

   reset_short_request   BENCH FAIL 180 errors   clk_fab 2.857 ns, rst_fab_n of 2 cycles falling 0.10 of a clk_fab cycle
                         after its edge: port 0 has 1 loads unanswered 714 ns after the pin rose, the first taken in
                         clk_fab cycle 1 after it
   reset_short_messages  BENCH FAIL 272 errors   ... 2 responses and 0 down messages from before the reset after the
                         pin rose, the first a fab0 response type 0 id 7 va line 000038007 in clk_fab cycle 1
   reset_short_push      BENCH FAIL 128 errors   ... TO_CPU_COUNT[0] reads 0 after a push in clk_fab cycle 1 after the
                         pin rose, the first with fabN_req_ready high

and the reset_fab run that carries them fails with 577 errors, while on the mended RTL every run passes. A
``rst_sys_n`` of 2 ns can fall and rise inside one ``clk_fab`` cycle, and a request taken at the end of that cycle
is dropped; the specification now says that a cycle which began before the pin fell counts as before the reset.

Function checks
---------------

Two faults of the bench came out on the way. A variable that the new sequences added hid the package's
``reg_period``, so the regs run's 2.5 ns ``clk_reg`` phase ran at 5 ns, and a mutant that holds address bit 7 of
the register front end at 0 survived. The variable was renamed, and a new 2.5 ns phase writes and reads soft
registers whose address has bit 7 set. The bench also had to keep ``rst_sys_n`` clear of ``clk_reg`` edges, where
the order of events in a simulation without delays decides what the register master sees.

``signoff run signoff/sabie_fca_swfence.toml --only lock,design,bench,coverage,mutants`` passes lock, design,
bench (17 items) and coverage. Its mutants check cannot start: in the model that it builds from the RTL, the two
flops drawn for lost-reset mutants are set through a net ``rst_sys_n | select``, which Verilator 5.046 never updates
when the bench drives ``rst_sys_n``. With no mutant on, those flops are then set only on a clock edge, and four
short ``rst_sys_n`` trials of reset_fab fail with ``reg_ack`` rising 1.4 ns after the pin fell. The same model with
those two nets replaced by ``rst_sys_n`` passes all 12 runs, and the RTL passes with random initial values at five
seeds. ``signoff/pending`` holds a ``tool:`` row for it, and ``signoff/sabie_fca_swfence_keep.toml``, the same
check with ``fca_reset_sync`` and ``fca_reset_bridge_sync`` simulated as written, stands in::

   keep/fca_reset_sync pass the design has 4 instances of this module
   keep/fca_reset_bridge_sync pass the design has 2 instances of this module
   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The two survivors are those listed in *Sabie-FCA verification*.

The patch
---------

``eco_patch.py`` learned to swap a register whose new cell has inputs that the old one lacks: the twelve
synchronizer flops keep their names, take ``DFFASRHQNx1``, and their set and reset pins are proved with the other
roots. The rest of the patch is that of run ``swfence-4``::

   eco_patch: 27031 roots; 114 differ in simulation, 16183 others differ in structure and yosys-abc finds 36 of them changed
   eco_patch: yosys-abc proves the 294 patched roots equal to the new synthesis
   eco_patch: 116 registers and 4 clock gates added, 2 registers move to another clock
   eco_patch: 150 changed roots, 2712 cells added, 797 removed, 6136 nets touched

A first layout of this patch was routed and signed off in part, and it showed five faults of the ECO script, all
mended before the layout below:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Found by
     - Fault and mend
   * - ``make swfence-checks``, scan flush
     - Chain 0 ended at ``u_port0.u_mesh.tx0_credit_q``: a swapped flop's successor in the chain hung behind hold
       and slew buffers, which the script did not follow. It now moves every buffer that feeds only scan inputs.
   * - ``signoff`` electrical
     - ``rst_sys_n`` met two set pins with no buffer. The set pins now take the port's input buffer, or a new one
       beside the pin where the patch removed the old with its only load.
   * - ``signoff`` frozen
     - Ten of the twelve swapped flops were listed as changes but kept their place. ``make swfence-frozen`` now
       reads both databases' DEF and lists only those that legalization moved (two in both layouts).
   * - ``signoff`` crossings and exceptions
     - The reset pins reach the second flop of each synchronizer and the bridges' target flops, and release 1.0's
       bound from the pins to the synchronizers' data pins matched no path. The crossing entries name the set
       flops, and ``eco/swfence/sdc/func.sdc`` is now written by ``flow/scripts/swfence_sdc.py`` with that bound
       moved to the set pins.
   * - ``make swfence-timing``
     - Routed hold read -1.37 ps on the reply FIFO's Gray synchronizer, under the timing stage's floor. The stage
       now first gives the launching flop of such a path its slower (RVT) twin.

The two mends that run ``swfence-4``'s sign-off asked for held on both layouts: ``u_port0.u_tlb.s1_error`` and its
port 1 twin, whose only neighbour moves to another clock, are clocked through a buffer of their own, and repair
keeps slew 10% under the limit.

The layout
----------

Run at the scripts of commit d89923e, with the SDC of commit 9201808 for the timing stage. Setup before repair read
-229.4 ps and hold -138.9 ps on the patch's paths. Repair inserted 65 slew buffers in 20 nets, 52 setup buffers and
162 resizes (148 of them threshold voltage), and 72 hold buffers, and five base cells took their old master back.
2,922 cells were added in all, with 5,588 nets to route. The router ran clean on its first start (9,404 violations
after the first pass, 0 after the fifth, 28:44 in detailed routing at 8 threads, peak 38.6 GB, 0 antenna
violations). The timing stage then swapped five launching flops of the reply FIFO to RVT for hold and 19 cells to
SLVT for setup, 14 of them on port 1's ``w_inval`` path::

   eco_swfence_vt: start, setup -47.00 ps, hold -0.72 ps, target setup 5.00 ps, hold floor 1.50 ps
   eco_swfence_vt: 19 cells swapped, setup 6.15 ps, hold 1.57 ps

.. image:: 2026-12-25-swfence-5.png
   :width: 480
   :alt: sabie_fca after the ECO swfence of run swfence-5, with no router markers

Sign-off of this layout
-----------------------

A first whole ``signoff run signoff/sabie_fca_swfence.toml --record -j 10`` on this layout, at commit 9201808,
failed only on goals, with ``cells_moved`` 2 against 0: the two swapped flops that legalization moved. The goal now
allows the swapped flops that moved, as ``make swfence-frozen`` finds them, and the second whole run, at commit
d4be8c5, ended::

   SIGNOFF OPEN sabie_fca_swfence (not signed off): 27 passed; open: mutants, equiv; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run ``swfence-4`` (subset)
     - This run
   * - setup, func, slow corner
     - +6.0 ps
     - +6.1 ps
   * - hold, fast corner
     - +1.9 ps
     - +1.6 ps
   * - clock pin slew at the typical corner (limit 60 ps)
     - 84.2 ps, fail
     - 53.7 ps
   * - slew at the slow corner (limit 320 ps)
     - 320.2 ps, fail
     - 300.2 ps
   * - unbuffered ports
     - not judged
     - 0
   * - cells added, moved, nets rerouted
     - 2,824, 0, not judged
     - 2,910, 2, 7,053
   * - IR drop, VDD and VSS
     - not run
     - 1.33% and 1.25%
   * - DRC, LVS, gate-level simulation, RTL comparison
     - not run
     - pass

mutants and equiv stay open on their ``tool:`` rows in ``signoff/pending``. equiv leaves the same 16 parity bits
of the request FIFOs undecided, and ``scripts/equiv_points.py`` proves them. ``make swfence-checks`` passed on this
layout: 50 items and no miss, with the four-state check at 0 of 17 control outputs unknown after each reset through
the new synchronizers, all 16 scan chains flushed without the twelve synchronizer flops, SLVT share 5.7%, gated flops
96.7%, idle power 13.2% and partial load 57.8% of full load. ``equiv_points`` fails against release 1.0's synthesis
as it must. The hand-off views were written to ``build/handoff-swfence`` with run name ``swfence-5`` and read back
(52 items, none failing). Since the SDC was regenerated after the ECO stage had started, the hand-off recipe was run
on its own rather than through ``make swfence-handoff``, which would have routed the ECO again.

Not run: a clean rebuild of both releases from a fresh clone, and ``signoff run --release``, which cannot pass while
two ``tool:`` rows stand.
