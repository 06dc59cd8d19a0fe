Run swfence-3: six corrections of revision 2, laid out as the ECO on release 1.0's database
===========================================================================================

This run carried six more corrections of revision 2 into the ECO ``swfence``, with a bench sequence for each, and
laid them out with the software fence as one ECO on release 1.0's final database. It also moved the four-state
check to the reset lengths that the integration notes give. Release 1.0's databases were rebuilt from an empty
build folder by ``make flow-eco FLOW_THREADS=8 FLOW_ROUTE_THREADS=8`` at commit a35f324 (03:52 to 07:08), and they
are byte for byte those of runs ``clean-rebuild`` and ``swfence-1`` (SHA-256, first 16 digits)::

   file                  this run          run clean-rebuild
   base/5_route.odb      75d9917528dce158  75d9917528dce158
   base/6_final.odb      a8eb71ac855f274c  a8eb71ac855f274c
   eco/6_final.odb       01e912857e493f10  01e912857e493f10

The corrections
---------------

Each case is a legal input that revision 2 answered wrongly at the pins, and release 1.0 shares all six (the
Revisions table of *Sabie-FCA interface specification* says what revision 1 does).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Cause
     - Change in ``eco/swfence/rtl.patch``
   * - Two valid TLB entries with one VPN
     - every matching entry counted, and the PPNs and permissions were ORed
     - ``fca_tlb``: the lowest match picked by a prefix OR, and its R and W by a reduction tree, both ahead of the
       lookup registers, so the PPN mux and the translated address gain no logic
   * - Request retried, or waiting on ``xreq_ready``, across a CTRL write that changes its port's enable
     - the enable was taken only when the request loaded into the lookup stage
     - ``fca_tlb``: ``s1_refused`` samples ``~port_enable`` in every cycle, as it does the fence
   * - INV during the DATA_S fill of the port's GETS
     - the INV hit the row that beat 0 had installed and sent the snoop path's invalidation, and the replay sent
       the use-once one too
     - ``fca_coherence`` gives ``snoop_once`` for a snoop that meets a load MSHR before its replay, and
       ``fca_cache_pipe`` sends no snoop-path invalidation then
   * - Plain write, push or soft access waiting for room on the down channel
     - the wait ended with code 3 at TIMEOUT
     - ``fca_reg_control``: the wait has no timeout, and the down FIFO keeps its 2 entries
   * - A reply right after two dropped replies
     - the 2-entry reply FIFO was full, since its write side sees a pop about 3 ``clk_fab`` cycles late
     - ``fca_reg_channels``: 4 entries and a head register on the ungated ``clk_sys``, which keeps the register
       block's clock gate out of the pointer loop
   * - ``rst_reg_n`` in the cycle a soft access is sent
     - the send happened while the state left EXEC, so the access was never abandoned
     - ``fca_reg_control``: no soft send or resume in the first cycle of a front-end reset

The first form of the last correction blocked every action in that cycle, which changed the next state of every
plain register: a trial patch changed 662 roots with it and 144 with the send and resume alone.

The bench patch gains one sequence for each case. On the patched RTL without the corrections (with the new bench)
five runs fail, with 16, 36, 34, 8 and 4 errors in races, tlb, regs, fence and reset_reg, for example::

   BENCH FAIL port 0 entries 5 and 7 with VPN 0001230: a load of va 000123024 sent GETS for line 00002d409, expected one GETS for line 000004009 (frame 0000100 of entry 5)
   BENCH FAIL port 0 retry after CTRL 32: the retried request 451 got load data, expected an error response
   BENCH FAIL port 0 INV 1 cycles after the first DATA_S flit: 2 invalidate line for line 00003c001, the first as message 1789, load data as message 1790; expected the load data, then one invalidate line
   BENCH FAIL TIMEOUT 1, clk_fab 50 ns: write 3 of 40 (1008) ended with reg_err code 3, expected an ack without error
   BENCH FAIL clk_fab 2.857 ns: soft read 51 behind two dropped replies (wrong seq, bad parity) ended with reg_err code 3, expected the data 6d2755b5 of the third reply
   BENCH FAIL clk_fab 2.857 ns, soft write, rst_reg_n 11 cycles + 0.20 ns after reg_req, 2 clk_reg cycles, sent: FENCE 1, ERROR 4, next soft access code 2; expected FENCE 0, ERROR 0 and code 5

With the corrections all twelve runs pass, and ``signoff run signoff/sabie_fca_swfence.toml --only
lock,design,bench,coverage,mutants`` passes at commit 4a0e892 (bench 17 items, coverage 3, mutants 2, the same two
survivors in ``fca_reset_bridge`` and ``fca_dc_fifo`` as before). The twelve runs take 9.4 s together, 7.9 s before.

Weaknesses found on the way and not corrected:

* The fault-6 sequence reaches the failing cycle at 4 of its 20 reset positions with this bench's timing.
* An INV between the beats of a DATA_E or DATA_M fill still invalidates the row that beat 0 installed. The home's
  wait for INV_ACK should make this unreachable, which was not checked.
* The bench allows 4 cycles for an output to clear after a reset, where the specification now gives the fifth
  ``clk_fab`` edge for ``rst_sys_n`` (Sabie-FCA verification, section "Limits of the bench").

The four-state check at the documented reset lengths
----------------------------------------------------

``scripts/four_state.py`` held every reset for ten ``clk_reg`` cycles, where the integration notes allowed two
cycles of each clock. From an unknown state a short ``rst_sys_n`` leaves the reset bridges into ``clk_fab`` and
``clk_reg``, and the fabric FIFOs' reset handshakes, waiting on echoes that are still unknown when the system reset
ends, and the loop through ``hold`` never clears in simulation. The bridges need ``rst_sys_n`` held until
``clk_fab`` and ``clk_reg`` have had four rising edges after the third ``clk_sys`` edge: the fabric FIFOs' ``clk_sys``
sides must see a known acknowledge at the third ``clk_fab`` edge, and the ``clk_reg`` echo must be known by the
second ``clk_reg`` edge, and one edge of margin rounds both up. The integration notes now require that at power-up,
and the RTL is unchanged.

The check now holds exactly that at power-up and every later reset for two cycles of its own clock, at ``clk_fab``
350 MHz and 20 MHz in one check. On release 1.0's synthesized netlist (``make check-four-state``) every phase has 0
unknown samples. ``make fault-four-state-power-up`` releases ``rst_sys_n`` after the third ``clk_sys`` edge and
fails as it must::

   clk_fab 350 MHz, power_up_released: 3466 unknown samples
   clk_fab 20 MHz, power_up_released: 23200 unknown samples
   CHECK four_state.fabr_down_valid FAIL 9912 0

with 12 of the 17 outputs failing. ``fault-four-state`` (``reg_ack`` cut) still fails with ``reg_ack`` 12,349. The
check cannot see the ``clk_reg`` half of the rule at its outputs: with idle inputs ``reg_ack`` and ``reg_irq`` stay
known when that bridge stays unknown, and the rule there comes from probing ``u_resets.sys_reset_reg`` in
simulation.

The patch
---------

``flow/scripts/eco_patch.py`` stopped on the first try: the new synthesis adds three clock gates (one each for the
reply FIFO's entries 2 and 3 and for its head register), and the script placed only registers. It now takes an
added clock gate, names it ``eco_swfence_gate_N`` (synthesis numbers its gates, and ``_150944_`` was a buffer in the
database), and gives the gate's registers its clock. ``eco_swfence.tcl`` hangs each gate on the clock net of the
nearest database gate with the same clock, joins its test enable to that gate's, and drives its 34 registers
through one ``BUFx12f``, as the tree's leaf gates are built. A trial on release 1.0's synthesized netlist then
stopped on a combinational loop in the proof: two rectified roots that took the complement of one net each named
an inverter's output, and the second name was given again to the gate after it. One inverter now serves both.

On release 1.0's final database (``make swfence-timing FLOW_THREADS=8 FLOW_ROUTE_THREADS=8``, whose scripts are those of commit 4057b97)::

   eco_patch: 27031 roots; 108 differ in simulation, 15469 others differ in structure and yosys-abc finds 36 of them changed
   eco_patch: yosys-abc proves the 260 patched roots equal to the new synthesis
   eco_patch: 113 registers and 3 clock gates added, 2 registers move to another clock
   eco_patch: 144 changed roots, 2982 cells added, 825 removed, 6582 nets touched

Most of the added cells are the register read data and the soft reply data (64 roots), whose cones now start at
the reply head instead of the FIFO's read mux, and the TLB's lookup select. The 113 registers are the two
``s1_error`` flops of revision 2 and 111 of the reply FIFO: 68 for entries 2 and 3, 34 for the head word, and the
wider pointers and their synchronizers. Each becomes a scan flop, placed in the chain just ahead of its nearest scan
flop on the same clock.

Targets derived from the patch before placement, as goals in ``signoff/sabie_fca_swfence.toml``: ``cells_moved``
0, ``cells_added`` at most 3,731 (the patch's 2,982 and three clock buffers, and a quarter more for repair),
``cells_removed`` at most 825, ``nets_rerouted`` at most 13,164 (twice the nets touched). The 825 removed gates, the
113 added and 2 moved registers and the three gates with their buffers are listed under ``[frozen] except``.

Placement and repair
--------------------

The new cells were legalized alone with every base cell held (0 failures, largest move 9.9 um). Two faults of the
ECO script showed here and were mended before the run that counts:

* ``repair_design`` stopped with RSZ-0074 on ``_010826_``, a touched net whose incremental global route reached
  1 of its 3 pins. Repair now estimates wires from placement.
* The constraints find FIFO entries and synchronizer first stages by cell name when they are read, which was
  before the patch, so the added entries and pointer bits were timed as ordinary ``clk_fab`` to ``clk_sys`` paths
  (setup -339.8 ps at the reply head, hold -182 ps). They are now read again after the patch, and setup before
  repair read -126.2 ps.

Repair then inserted 50 buffers for slew (the reply FIFO's read pointer drove 117 fF), 103 setup buffers and 273
resizes (207 of them threshold voltage), and 173 hold buffers, and left setup at -9.9 ps on its estimate
(``u_port1.u_pipe.fq_issued[1]``, as in run ``swfence-1``). Hold repair ended at -21.4 ps on
``u_port1.u_pipe.u_data0.u_macro/wd_in[45]``, a path that the patch does not touch: ``estimate_parasitics
-placement`` also replaced release 1.0's extraction of the untouched nets, so hold and setup on those nets were
judged on placement estimates, and the hold buffers that went into touched nets were chosen on them too. The
script should read the extraction again after that estimate, which it does not at this commit. Sixteen base
cells that repair made wider took their old master back.

Routing
-------

``eco_swfence_route.tcl`` routes the 6,127 touched nets with every other wire kept. The first start stopped with
DRT-1231 on ``u_port1.u_fifos.u_rsp_fifo.entry[8][1]``'s SE pin, the same pin as in run ``swfence-1``, and the
second on ``u_port1.u_pipe.t_id[3]``'s SE pin. Both nets are untouched, and the recipe routes each again on the
next start. The third start stopped on ``u_port0.u_tlb.fault_id[0]``'s SE pin and on
``u_port1.u_pipe.w_row[25]``'s D pin, the second of the two pins that stopped run ``swfence-1``. A fourth start,
with all four nets routed again, was running when this record was written, about 7 h after the session began
(detailed routing takes 15 to 25 minutes a start at 8 threads with a peak near 38 GB).

Not run, or not done
--------------------

* The routed database, the timing stage (``eco_swfence_vt.tcl``), ``signoff run signoff/sabie_fca_swfence.toml``,
  the own checks and the hand-off views of this layout: none had run when this record was written, so no figure
  of the layout after the patch is given and no layout picture was drawn.
* equiv was not tried again, so its ``tool:`` row stands as run ``swfence-2`` left it.
* The six corrections have had no independent review of the kind that the software fence had.
* No clean rebuild from a fresh clone.
* The script at this commit estimates untouched nets from placement during repair (above).
