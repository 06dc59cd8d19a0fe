Run clock-budget: the clock tree padded to one target a clock, setup repaired at global route
=============================================================================================

This run took the RTL of commit e45f6de, unchanged since run ``full-signoff``, from an empty ``build/`` through
every stage, the ECO, the hand-off views and a recorded ``signoff`` run beside the project's own checks, in one
command::

   make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=8 SIGNOFF_ARGS="--record -j 12"

It started at 02:33 from the checkout at commit 6a5b25f. The ECO stage, which began after detailed routing, read
``flow/scripts/eco.tcl`` of commit 5d505b6, whose one change is the removal of a clock slew buffer left driving
nothing (below). Synthesis, floorplan and placement gave the same databases as run ``full-signoff`` (the placed
database's digest 52525aaf454d26ded7f4 in both logs), so every difference below comes from the clock tree stage on.

What changed against run full-signoff
-------------------------------------

* The tree builder runs with ``-no_insertion_delay -dont_use_dummy_load``, and ``flow/scripts/cts_balance.tcl``
  pads every subtree of one gate's registers to one target a clock, measured on the layout (Sabie-FCA design,
  "Clock tree"). The SRAM clocks come from the nearest leaf-level net of their root gate's tree through a BUFx8 and
  are padded to 20 ps ahead of their branch's mean.
* Global routing repairs setup to 20 ps above zero over every failing endpoint before hold, and detailed routing
  starts only with setup at global route above -25 ps (``flow/scripts/grt_post.tcl``).
* The ECO repairs slew, capacitance and fanout again after its setup repair, moves late port registers up their
  tree as well as delaying early ones, and runs a second pass from its own extraction when setup, hold, slew,
  capacitance or fanout still fail.

Trials before the run
---------------------

All on run ``full-signoff``'s placed database, slow corner, placement parasitics (trial ``cts-pad`` in
``runs/runs.csv``):

* The tree builder without its own padding, and without the macro sinks split off, took 22 s. Its register
  latencies of ``clk_sys`` spread from 187 to 569 ps: a leaf gate that drives one register (402 of 723 leaf gates)
  is about 100 ps earlier than one that drives 169 to 356, and the leaf gates' inputs themselves arrive 390 to
  450 ps. Without dummy loads the registers below one gate spread no more (329 of 357 gates with more than one
  register within 10 ps, against 333 with them).
* Pads after each gate only: 3,295 pads, ``clk_sys`` registers within 537 to 584 ps, but the gating checks of the
  leaf gates missed by up to 454 ps before repair, since the gates were now clocked about 160 ps before the
  registers that drive their enables. Hence the pads in front of a split head.
* A first hookup of the SRAMs took the first level below a root gate (a pad there counted as a leaf), and the
  wires of 78 and 114 um moved port 0's branch by 34 ps after the padding; the hookup now takes only nets that
  drive no tree buffer (commit 6a5b25f).
* The ECO's edits alone (``FCA_ECO_EDITS_ONLY=1``) on run ``full-signoff``'s routed database: the five late mesh
  registers (+71.5 to +80.4 ps from the mean) moved up onto ``clknet_4_5__leaf_clk_sys_regs`` (+30.3 to +38.8 ps),
  which left two of the ECO's clock slew buffers driving nothing; a full trial of that ECO stopped in the router
  with ``DRT-0222`` on their pins. Commit 5d505b6 removes such buffers, and the same edits then left 0 touched
  nets without a load.

Clock tree
----------

.. list-table:: Slow corner, placement parasitics, after the tree stage's padding and before its timing repair
   :header-rows: 1

   * - Figure
     - Run full-signoff
     - This run
   * - ``clk_sys`` branch means (free, port 0, port 1, register block)
     - 630.0, 614.3, 612.0, 604.7 ps, after 6, 6 and 3 alignment buffers behind the root gates
     - 560.2, 554.8, 556.9, 557.0 ps
   * - ``clk_sys`` register latencies
     - 581.6 to 659.4 ps in the port branches (leaf gates' means 580 to 650 ps)
     - 531.7 to 583.9 ps over all 19,517 registers
   * - ``clk_fab`` register latencies
     - 309.6 to 414.5 ps
     - 423.5 to 459.5 ps
   * - clock buffers of the tree builder
     - 3,738, with 339 delay buffers and 1,289 dummy loads
     - 3,509, no delay buffer and no dummy load
   * - pads of ``cts_balance.tcl`` and SRAM clock buffers
     - none
     - 1,983 (HB2 to HB4 and BUFx2) and 10 BUFx8 with their BUFx4 pads
   * - setup before repair
     - -313.2 ps (a leaf gate's enable)
     - -281.8 ps (a leaf gate's enable, from the system reset register)
   * - setup after the tree stage's repair (worst tenth)
     - -21.0 ps after 409 s
     - +0.4 ps after 227 s
   * - hold cells after the tree
     - 2,258
     - 1,895
   * - after hold repair: setup, hold, TNS
     - -21.1 ps, +3.2 ps, -1.40 ns
     - -5.2 ps, -6.7 ps, -38.7 ps

The tool's lines (``4_1_cts.log``)::

   cts_balance: before clk_sys: 927 heads, 19517 registers, mean 495.2 ps, register latency 186.9 to 569.3 ps
   cts_balance: 75 split heads, 50 pad cells in front of them
   cts_balance: round 1 added 1495 pad cells
   cts_balance: round 2 added 416 pad cells
   cts_balance: round 2 clk_sys: 927 heads, 19517 registers, mean 555.7 ps, register latency 531.7 to 583.9 ps
   cts_balance: round 2 clk_fab: 172 heads, 4309 registers, mean 441.9 ps, register latency 423.5 to 459.5 ps
   cts_balance: round 2 clk_reg: 19 heads, 92 registers, mean 220.4 ps, register latency 215.4 to 226.9 ps
   Took 227 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 10 -setup -verbose
   worst slack max 0.38
   cts_post: hold repair added 1895 cells
   worst slack max -5.21
   worst slack min -6.67
   tns max -38.71

Global route
------------

No overflow (M2 43.7%, M3 47.3%, 972,441 um). Setup read -68.8 ps (TNS -20.3 ns) on the global routes before
repair, against -85.1 ps after run ``full-signoff``'s hold repair at this stage. The setup repair over every
failing endpoint reached +20.1 ps; it spent most of its passes on the tag write row (``w_row``) at -23 to -17 ps
before it cleared them. Its iteration counter passed 1,260, although ``-max_passes`` was 300, so that option does
not bound this repair as ``grt_post.tcl`` had assumed. Hold repair then added 194 cells, and setup stood at +16.7 ps, hold at +5.0 ps, TNS 0.
``grt_post.tcl`` took 19 min::

   worst slack max -68.79
   tns max -20253.08
   ...
       final |       0 |     867 |      132 |     32 |   113 |    +0.1% |   20.085 |   -16719.7 |        0.0 |      0 | u_port0.u_pipe.w_row\[153\]$_DFF_P_/D
   grt_post: hold repair added 194 cells
   worst slack max 16.72
   worst slack min 5.01
   grt_post: setup worst slack 16.7 ps at global route, limit -25.0 ps

Detailed route and the flow's extraction
----------------------------------------

Detailed routing took 49 min (39.3 GB peak) to 0 violations after the fifth iteration (29,202, 3,042, 1,568, 41,
1, 0). On the routed database with the final report's extraction, setup read -11.4 ps (TNS -180 ps) at the slow
corner and hold -12.1 ps, against -100.6 ps and -9.4 ps on run ``full-signoff``'s routed database.

Global-route estimates against the flow's extraction, on this run's databases: the 400 worst endpoints of each
timing (``5_1_grt.odb`` routed globally again, and ``6_final.odb`` with ``6_final.spef``), slow corner, 1,189
endpoints in both lists. The extraction reads on average 9.7 ps better (median +11.4 ps, tenth percentile +0.6 ps),
but on its own 100 worst endpoints 21.8 ps worse on average and up to 39.8 ps worse; its worst endpoint reads
-11.4 ps where global routing read +8.7 ps. The 20 ps margin of the setup repair at global route, set from run
``full-signoff``'s single worst path (15 ps), is thus 10 to 20 ps short on the paths that decide; a margin of
40 ps covers every one of these 100.

ECO
---

The ECO's first pass read setup -11.4 ps (TNS -180 ps) and hold -12.1 ps from the final report's extraction, put
one clock slew buffer on 15 pins over 55 ps at the typical corner, found no port register more than 40 ps from its
clock's mean, repaired setup to +10.1 ps on its own estimate (113 failing endpoints), found no slew, capacitance or
fanout violation after it, and added 122 hold buffers (hold +5.0 ps): 631 changed cells, 2,503 nets to route again.

Its routing is where this run failed. The first attempt stopped in the router's first iteration with ``DRT-1231``
on ``u_port1.u_pipe.twb_row[177]``'s scan enable pin, the case the script routes again with that net added; the
first attempt's iteration had already reported 1,584 violations at 30%. The second attempt ended its 40 iterations
with those same 1,584 (735 shorts, 643 end-of-line keep-outs, 102 spacing, 104 more; 45:35 elapsed, 42.1 GB peak),
which it stopped working on from its sixth iteration, each later iteration taking no time. So the aborted attempt
left wiring in the database that the retry does not rip up. The ECO's database therefore has 1,584 router markers
(the picture above draws them) and is not clean; run ``full-signoff``'s ECO, which needed no retry, ended with 0.

.. image:: 2026-12-23-clock-budget.png

On that database with its extraction, setup reads +2.2 ps and hold +1.3 ps at the flow's corners, with no slew,
capacitance or fanout violator (``report_check_types``). The second pass then crashed in its check
(``sta::max_fanout_violation_count``, signal 11 in ``sta::CheckFanouts::check``), which stopped ``make signoff``
before the hand-off views and sign-off. Commit e1da02b counts the violators from the report instead.

Sign-off's timing on the ECO layout (no sign-off)
-------------------------------------------------

Since ``make signoff`` stopped, ``signoff run signoff/sabie_fca.toml --only slack,clocks,electrical -j 12`` ran on
the ECO's database from the checkout at commit e1da02b, with its own output folder. With ``--only`` the run is no
sign-off, and the layout it read has the 1,584 router markers above, so these figures show what the padded tree and
the repair at global route give, not a closed design::

   FAIL  electrical   13 of 14 items passed, 219 s
           fail pending/*: nothing fails under the pending row sabie_fca:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 221 s
           fail pending/*: nothing fails under the pending row sabie_fca:slack: remove the row

Worst slack in the check's reports (ns):

=======  ============  ===========
Mode     Corner        Setup, hold
=======  ============  ===========
func     SS            +0.0022, +0.0008
func     TT            +0.1847, +0.0058
func     FF            +0.2750, +0.0013
shift    SS            +1.2867, +0.0008
shift    TT            +2.7740, +0.0058
shift    FF            +3.4617, +0.0013
=======  ============  ===========

The worst slew at the slow corner is 295.9 ps on ``_140595_/B`` (limit 320 ps). Run ``full-signoff`` read setup
-35.4 ps at SS and slew 333.4 ps on the same checks. The only failures are the stale pending rows, which stay in
``signoff/pending`` until a clean layout passes them.

What follows
------------

* The ECO's routing retry must start from wiring that the aborted attempt did not touch (for example the database
  written before the first attempt), or rip up every net that the aborted attempt's markers name; until then a
  retry can leave markers that no later iteration works on.
* The setup margin at global route is raised to 40 ps (``flow/backend.mk``) from the measurement above; no run has
  used it yet.
* Hold at sign-off is +0.8 ps at the slow corner and +1.3 ps at the fast one on this layout, inside the 4 to 6 ps
  that flat timing at the top takes from a block ("signoff help closing").
* Port skew and clock slew: the ``clocks`` check of that ``--only`` run ended after 34 minutes and passed every
  item but the stale pending row: port skew of ``clk_sys`` 31.1 ps at SS, 24.1 ps at TT and 20.6 ps at FF (limit
  50 ps; 72.6 ps in run ``full-signoff``), 0 of 606 port registers over; clock slew 53.6 ps at TT (limit 60 ps);
  mean ``clk_sys`` latency 545.2 ps at SS (605.9 ps in run ``full-signoff``)::

     FAIL  clocks       22 of 23 items passed, 2020 s
             fail pending/*: nothing fails under the pending row sabie_fca:clocks: remove the row
     figures: period_ns=1 setup_slack_ns=0.002219 hold_slack_ns=0.000792
