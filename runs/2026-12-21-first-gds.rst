Run first-gds: the whole design to GDS after one router iteration, and the first whole sign-off run
==================================================================================================

This run took the RTL of commit 6d613d1 through the committed flow to a GDS (``build/flow``, run name
``first-gds``), so that every ``signoff`` check and every own check ran once on a real layout. It stopped detailed
routing after its first iteration on purpose, so the layout is not clean::

   make flow-finish FLOW_THREADS=4 FLOW_ROUTE_THREADS=8 \
     FLOW_ROUTE_ARGS='DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1'

Synthesis, floorplan and placement were those of run ``fifo-head`` (4 threads, unchanged stamps). The clock tree
ran with the flow of commit e2acd97, global routing and the rest with the flow of commit b9855c8. The ECO stage did
not run, so sign-off read the ``base`` variant (``-D variant=base``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree (4 threads)
     - 66 min
     - setup -313.0 ps and hold -83.9 ps before repair; setup repair (39 min) to -7.1 ps; hold repair added 2,886
       cells; at the end -7.9 ps setup (TNS -25.2 ps), +3.0 ps hold, placement parasitics. Branch means 687 (free),
       686 (port 0), 684 (port 1), 674 ps (register block); the builder made 3,620 buffers, 364 delay buffers and
       1,548 dummy loads
   * - global route, first try (4 threads)
     - stopped after 98 min
     - the stock setup repair oscillated between -29 and -47 ps for 75 minutes over 1,250 passes (from -71.5 ps);
       stopped, and the flow changed (commit b9855c8)
   * - global route (8 threads)
     - 24 min
     - non-default rules taken off 808 clock nets; no overflow, 987,255 um, M2 44.2% and M3 47.9% of their reduced
       capacity; electrical repair 5 buffers, hold repair 195 cells; setup -71.5 ps (TNS -21.4 ns), hold +5.0 ps
   * - detailed route, first iteration (8 threads)
     - 56 min (pin access 12 min, iteration 42 min, 37.1 GB)
     - 30,427 violations, nearly all on M2 and M3 (see below); run ``density-045``'s first iteration with the rules
       on had taken 2 h 44 min
   * - fill, final report, GDS
     - 5 min
     - 98,068 cells (no fill or taps) of 16,346 um2, 61% of the core with taps and macros; the flow's grid
       analysis read 1.82% worst drop

Detailed routing stopped after its first iteration::

   [INFO DRT-0199]   Number of violations = 30427.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    271      0    108      0     11      0      1
   EOL                  0   1322      0    205      0     83      0      4      0      0      0
   Metal Spacing      126    666      0   1477      0    135      0     27      0      0      0
   Recheck             50   6776      0   4222      0    917      0    106      0      2      0
   Short                0   2402    103    710     30    256     14     85      1     15      0
   eolKeepOut           0   9102      0    750      0    431      0     15      0      3      0
   [INFO DRT-0267] cpu time = 05:17:24, elapsed time = 00:41:49, memory = 36030.73 (MB), peak = 37138.43 (MB)

The markers (the report lists 28,053, at most 10,000 of a kind) cover the logic evenly; the macro channels hold few.

.. image:: 2026-12-21-first-gds-route.png
   :alt: first-gds: routed database with the router's markers in red

Sign-off
--------

``signoff run signoff/sabie_fca.toml -D variant=base --out build/signoff/first-gds -j 10`` (signoff 1.6d), every check
in both modes. Its own lines, with each check's time from the start of the run::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 56 s
           fail pending/*: nothing fails under the pending row sabie_fca:antenna: remove the row
           note: the kit has no antenna rules
   FAIL  size         2 of 3 items passed, 91 s
   FAIL  placement    4 of 5 items passed, 98 s
   FAIL  structure    7 of 8 items passed, 109 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  bench        17 of 17 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 225 s
   FAIL  grid         7 of 8 items passed, 342 s
   FAIL  equiv        6 of 7 items passed, 348 s
   FAIL  crossings    11 of 12 items passed, 412 s
   OPEN  lvs          6 of 7 items passed, 754 s
           fail shorts: 1503 shorts: VDD to VSS to _000049_ to _000088_, clknet_0__084564_ to clknet_0__084754_, ...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  parasitics   3 of 4 items passed, 961 s
   OPEN  electrical   8 of 13 items passed, 962 s
           fail slew/func/SS: 13 pins over; worst scan_out_buffer_14/Y 0.3544 ns (at most 0.32), ...
           fail slew/func/FF: 10 pins over; worst _111950_/A2 0.3233 ns (at most 0.32), ...
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   OPEN  slack        29 of 36 items passed, 970 s
           fail setup/func/SS: -0.076923 ns (at least 0), u_port0.u_pipe.twb_valid$_SDFFE_PP0P_/QN to
                u_port0.u_pipe.w_row[102]$_DFF_P_/D; 581 of 50144 endpoints miss, by 25.38 ns in all
           fail hold/func/FF: -0.004882 ns (at least 0), u_port0.u_fifos.u_req_fifo.read_data[166]$_DFF_P_/QN to
                u_port0.u_tlb.s1_addr[25]$_DFF_P_/D; 21 of 50006 endpoints miss, by 0.03875 ns in all
   FAIL  corners      11 of 12 items passed, 970 s
   FAIL  macros       11 of 12 items passed, 1016 s
   FAIL  power        5 of 6 items passed, 1361 s
   FAIL  ir           2 of 3 items passed, 1680 s
   FAIL  gatesim      24 of 25 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 2371 s
   OPEN  drc          3 of 12 items passed, 2382 s
           fail rule/M4.AUX.3: 84 of 'M4 may not bend' at (201.32, 135.82) in sabie_fca, ...
           fail rule/M4.S.1: 84 of 'Min. vertical spacing between M4 : 24nm' at (206.58, 136.06) in sabie_fca, ...
           fail rule/V4.S.1-2-3: 32 of 'Min. spacing between V4 : 33nm' at (44.99, 155.60) in sabie_fca, ...
           (and M2.S.6 2, M3.S.6 2, M4.S.2 52, M5.AUX.3 2, M5.S.2 4, V3.W.1 1)
           note: the deck ran on 104 of the die's 520 windows; --seed draws others

Hold misses at the slow and typical corners are -0.1 and -2.9 ps on the same path, and the shift mode repeats
func's hold misses. Each FAIL above whose only failing item is ``pending/*`` passed every item of its own: the
pending list still held a row from before this run, and the rows have been taken out. So antenna, size, placement,
structure, grid, equivalence (with scan_en = 0), crossings, parasitics, corners, macros, power, IR drop and
gate-level simulation pass on this layout, beside lock, design, bench, coverage and mutants.

The rest of the run (84 minutes in all; the exception audit at the slow corner took most of the last half hour)::

   OPEN  routing      4 of 35 items passed, 2984 s
           fail rules/Lef58EolKeepOut/M2: 8919 in .../routing/violations.txt: ... and 19 more in report.json
   PASS  exceptions   3 of 3 items passed, 4859 s
   PASS  constrained  19 of 19 items passed, 4862 s
           note: timed by set_max_delay alone, with no port budget: rst_fab_n, rst_reg_n, rst_sys_n
   OPEN  clocks       21 of 22 items passed, 4863 s
           fail port_skew/func/SS/clk_sys: 0.062699 ns (at most 0.05), u_port1.u_fifos.u_rsp_fifo.entry[2][136]$_DFF_P_/CLK
                at 0.6158, mean 0.6785; 2 of 606 port registers over
   PASS  sdc          22 of 22 items passed, 4866 s
   FAIL  rtl          7 of 8 items passed, 4921 s
           fail pending/*: nothing fails under the pending row sabie_fca:rtl: remove the row
           note: not a full proof: 24 of 74566 compare points rest on 20000 random cycles (u_port1.u_pipe.u_tag.u_macro/wd_in[57], ...)
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sabie_fca: run once with --record, and commit it
   figures: bench_window_start_ns=333 bench_window_end_ns=18928 bench_hit_beats_per_kcycle=1000 bench_snoop_cycles=7
     synth_cells=91520 die_area_um2=51610 core_area_um2=50625 cell_area_um2=16346 wire_length_um=7.9906e+05
     power_mw=102.76 period_ns=1 setup_slack_ns=-0.076923 hold_slack_ns=-0.004882 timed_endpoints=1.2642e+05
     exceptions=10 excepted_endpoints=4020 max_delays_ns=63.896
   SIGNOFF FAIL sabie_fca (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, structure, crossings,
     placement, macros, grid, antenna, power, ir, corners, parasitics; open: routing, drc, lvs, slack, clocks,
     electrical, record; not applicable: frozen, rebuilt, levels, faults

The RTL comparison also passes on its own items (24 of 74,566 points rest on random cycles, not on a proof), so its
pending row went too. The run was made without ``--record``: its layout is not routed clean, and the sign-off record
gets its first row from a clean run.

Two electrical misses come from scan stitching after the port buffers: ``scan_in[15]`` drives the first stage of
``u_resets.u_reg`` directly (the other scan inputs got buffers from wire repair by chance), and each ``scan_out``
port is driven by a BUFx2 (``scan_out_buffer_N``) whose slew at the slow corner is 0.354 ns.

Own checks
----------

``make checks`` on the same layout (``scripts/``, 4 threads) ended with ``checks_summary: PASS, 49 items, 2 listed
misses``:

* SLVT share 5.1% (5,009 of 98,068 cells; limit 25%), flops behind clock gates 95.2% on the synthesized and final
  netlists (limit 90%), macro enables in idle 0.20% (tag) and 0.00% (data), no control output unknown after any
  reset (synthesized netlist), scan flush through 16 chains and 23,904 flops of the final netlist with no mismatch;
* standard-cell power with extracted parasitics: workload 16.253 mW, idle 4.110 mW (25.3%, limit 15%), partial
  10.358 mW (63.7%, limit 60%); both listed in ``signoff/pending``.

What it decides
---------------

* Taking the tree's non-default rules off made the router's first iteration 3.9 times faster than in run
  ``density-045``, whose placement differs (42 min against 2 h 44 min on 8 threads), with fewer violations (30,427
  against 33,386). The windows of run ``route-probe`` converged by their fifth iteration, so a whole routing run to the end (set no
  ``FLOW_ROUTE_ARGS``) is the next step, early in a session.
* Setup is -76.9 ps with the stock repair at global route skipped and no ECO: the ECO stage has to repair setup on
  the routed database, or the clock tree's leaf skew has to come down first (the worst paths still end on the tag
  write row ``w_row``).
* Idle power needs a gate over the free-running branch's tree (an RTL change), see run ``cts-leaf``.
