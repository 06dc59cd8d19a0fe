Sabie-FCA verification
======================

The tile is verified by one self-checking testbench, ``sabie_fca_tb``, that drives every port of ``sabie_fca`` from
the outside and knows nothing of its internals. It was written from *Sabie-FCA interface specification*, and every
rule it checks is one stated there. The bench runs under Verilator (``--binary --timing``) in twelve runs, one per
plusarg set, and each run ends with ``BENCH PASS`` only if no check failed.

Testbench
---------

The tile sits between models of everything around it.

==================  ====================  ===================================================================
Model               File                  Role
==================  ====================  ===================================================================
mesh stop and home  ``fca_tb_mesh.sv``    Directory MESI home with the memory behind it and one other cache,
                                          per port. Answers GETS, GETM and PUT*, sends INV, FWD_GETS and
                                          FWD_GETM for the other cache or at a test's command, keeps the
                                          credit rules of both directions, and can hold VC2 back so that a
                                          snoop overtakes a fill.
fabric port         ``fca_tb_fabric.sv``  Requests with ids and parity, the response checker and a
                                          write-through soft cache, per port.
register channels   ``fca_tb_fabr.sv``    The fabric end of the down, up and reply channels: copies of the
                                          fabric-bound FIFOs, pushes with credits, soft registers with seq
                                          and parity.
register port       ``fca_tb_reg.sv``     Checks of the four-phase handshake. The test sequences drive it.
test sequences      ``fca_tb_tests.sv``   The twelve runs, as methods of one class.
shared state        ``fca_tb_pkg.sv``     Memory image, directory, store history and soft caches.
==================  ====================  ===================================================================

Inputs change on the falling edge of their clock and outputs are sampled on the rising edge. The fabric clock can
change its period, and stop, within a run. Between messages the input fields carry random values, and
``meshN_tx_credit[1]`` pulses at random, so a tile that uses a field without its valid, or counts a VC1 credit,
fails. A register read drives random ``reg_wdata``, so write data that leaks into a read or a down message shows.
The workload, idle and partial runs keep idle inputs still, since their activity is used for power.

The register clock runs at its specified 5 ns except in two phases of the regs run, which repeat the unmapped
reads and, in release 1.1, write and read soft registers whose address has bit 7 set (0x8080 to 0xFFFC) at 2.5 ns. At 5 ns the ``clk_sys`` side copies every access within three ``clk_sys`` cycles of the request,
before the next ``clk_reg`` edge, so a front end that lets the held address change after that edge would not be
seen. 2.5 ns is still slower than ``clk_sys``, which the reset synchronizers need.

Checking
--------

A load may be answered at any time after it was taken, and an INV or a fill may overtake it, so the bench does not
predict one value. It keeps, per line, the history of what the line held: the home's copy, each write of the other
cache, and the port's own stores in the order they were taken. A load must return its beat as the line was at some
moment between its acceptance and its response, with every earlier store of the port to that line applied. Data
that leaves the tile (DATA_RSP, PUTM) must be the line with a prefix of the port's stores applied, at least every
store already acknowledged. A store ack must come while the tile owns the line, or after the line came back with
the store in it.

The soft cache in each fabric model fills on load data, merges on store acks, and drops lines on invalidations, on
"invalidate all" and on ``rsp_flush``. Whenever a run has drained, every line it still holds must match the tile's
line, and every store of the port must have reached the line's owner. At the end of a run the other cache takes
every line that the tile still holds, so all the tile's data comes back and is checked.

These rules are checked in every cycle, since a changed output counts in any cycle:

- ``meshN_tx_*``, ``fabN_rsp_*`` and ``fabr_down_*`` hold their values while their valid is low, and are 0 while a
  reset that reaches them is asserted (after 4 cycles for its synchronizer). In release 1.1's bench the mesh pins
  must read 0 from the second ``clk_sys`` edge after ``rst_sys_n`` falls between two edges.
- ``fabN_req_ready`` is low during such a reset and in the first 2 cycles after it.
- No tx flit without a credit, rx credits never above 2 (VC1) and 8 (VC2), no pulse on ``meshN_rx_credit[0]``,
  every credit back once the run drains.
- Flit format: opcode on its VC, HOME_NODE in the node field, MSHR ids 0 to 3 and 4 for PUTs, address flits with
  the line in ``data[39:6]`` and nothing else, multi-flit messages whole and in beat order.
- Register handshake: ``reg_ack`` rises only on a request and falls only after it, ``reg_rdata`` and ``reg_err``
  are stable while ``reg_ack`` is high, and ``reg_ack`` and ``reg_irq`` are low during ``rst_reg_n``.
  ``reg_irq`` is low whenever IRQ_MASK has been 0 for 8 ``clk_reg`` cycles, and equals IRQ_STATUS & IRQ_MASK
  whenever a test reads a stable IRQ_STATUS.

The bench does not check ``scan_out``. It is 0 in the RTL, but in the scan netlist that gate-level simulation runs
it carries each chain's last flop, and ``scripts/scan_flush.py`` shifts patterns through the chains instead.

Responses are matched to requests by id and line. Responses for one line must come in request order, no response
may overtake a request stopped by a page fault, and invalidations must name a virtual line that the port used.
Down messages must come in the order of the register accesses that made them, and soft reads and credits must
carry data 0.

Runs
----

The figures ``hit_beats_per_kcycle`` and ``snoop_cycles`` are printed by the workload and snoop runs only. The
workload, idle and partial runs also print ``window_start_ns`` and ``window_end_ns`` around the activity that power
analysis uses.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=workload``
     - Both ports at 350 MHz: fills, a 3,072-request all-hit stream, then hits and fills with evictions, from the
       reference model's vectors with their expected data. Each port maps 8 pages, one per TLB entry. Pages 0 to 2
       stay resident and pages 3 to 7 take the misses. Measures hit beats per 1,000 fabric cycles on each port
       over 2,000 cycles of the hit stream and fails below 1,000.
     - DR-4, DR-15, R2-6
   * - ``+test=snoop``
     - INV, FWD_GETS and FWD_GETM to lines in I, S, E and M, in the writeback buffer after PUTM, PUTE and PUTS, and
       to an MSHR with GETS or an upgrade GETM outstanding, each after 120 idle cycles, at fabric clocks of 2.857,
       5, 10, 20 and 50 ns. Four tx credits return while the port sleeps and the next answer needs all four. Every
       answer within 8 cycles. Before that, with ``clk_fab`` at 10 ns, each port takes one miss while VC1 credit
       pulses hold it awake and one after a quiet spell. The second GETS must leave later, since a quiet port's
       root clock gate is shut and its enable flop opens it a cycle after the request shows (*Sabie-FCA design*,
       Clock gating and power).
     - DR-2, the snoop bound, clock gating
   * - ``+test=idle``
     - 20,000 cycles with the fabric clock running, no requests and one INV per port every 1,000 cycles.
     - DR-2, DR-14 (activity)
   * - ``+test=partial``
     - Port 0 runs the workload vectors while port 1 idles as above.
     - partial-load activity
   * - ``+test=races``
     - INV before DATA_S, DATA_E and DATA_M, an upgrade losing its S copy, forwards parked before DATA_E, DATA_M and
       UPG_ACK, a store against a snoop at 24 offsets, stores and loads to one beat back to back behind a released
       miss, a snoop, a fill and hits in consecutive cycles at 16 offsets, evictions snooped in the writeback
       buffer, synonyms, an invalidation burst into a hit stream at 2.857 and 50 ns, flits the protocol does not
       allow, and a sequence for each model counterexample. On both ports, 24 times each: an upgrade answered by
       UPG_ACK, every other time with a FWD_GETM parked before it, while a backlog of stores to E lines streams
       through the port and an INV to an S line comes 2 to 4 cycles before or after UPG_ACK, so that the tag write
       buffer is full when UPG_ACK or the parked forward wants stage A. Then every line goes to the other cache and
       the INV'd line is loaded again. The victim choice in one set of each port (see `Limits of the bench`_).
     - DR-1, DR-4, DR-5, DR-6, DR-10, DR-11, R2-1, R2-3, R2-4, every ``model_*`` case
   * - ``+test=tlb``
     - Readback of all 32 indices on both ports, misses and permission faults with retry and abort, a mapping
       past the table that leaves the retry faulting, later requests held behind a fault, FAULT_VA and
       FAULT_INFO, the interrupt, both ports faulting, the lower index winning, the TLB disabled, a disabled
       port, writes to indices 8, 20 and 31 that change nothing, synonyms. The readback fills all 8 entries, so
       the later cases rewrite entries 6 and 7. Port 1 disabled for six error stores and six error loads while
       port 0 works, then stores and loads on port 1 again, error loads and stores on the disabled port 1 while
       40 invalidations arrive, and on port 1 an aborted store and an aborted load,
       each with four requests queued behind it.
     - DR-11, DR-13
   * - ``+test=regs``
     - Reset values and field widths, read-only and unmapped addresses, plain registers, TO_FABRIC credits with a
       waiting push and a timeout, TO_CPU full at 8, waiting and timing out, TIMEOUT 0, tokens to 255, a soft read
       in flight with both full, ordering of down messages, waiting accesses during a page fault and the held soft
       access. Every address bit flipped on six mapped registers, each unmapped result read and written for code
       1, and read again with ``clk_reg`` at 2.5 ns. Both TO_CPU FIFOs filled and drained three times, 18 words
       each, past the wrap of their pointers. With TIMEOUT 300, a soft reply that reaches the tile about 20
       cycles before the timeout and one about 30 cycles after it (code 3, fence, and the late reply dropped). A
       soft read held by a page fault that stays pending for about 700 cycles, and its repeat answered 450 cycles
       later, inside TIMEOUT 1000 only if the count stood still during the fault.
     - DR-8, R2-2
   * - ``+test=fence``
     - Each fence cause (request parity on either port, up parity, up type 3, three kinds of push without credit,
       reply parity, reply timeout), ERROR keeping the first cause, requests refused and snoops answered while
       fenced, a waiting FIFO access ending with code 2, the stale reply rule after one and two timeouts, a fence
       during a request stream.
     - DR-12, R2-5
   * - ``+test=reset_sys``
     - ``rst_sys_n`` alone in traffic with entries in every FIFO and a soft read waiting. Requests presented across
       the reset are refused by the disabled ports, a register read in the first ``clk_reg`` cycle after it returns
       the reset value, an INV sent right after it is answered, and the tile then works again. Then eight pairs of
       2-cycle ``rst_sys_n`` pulses, 40 to 85 cycles apart with ``clk_fab`` at 20 ns and 110 to 230 cycles apart at
       50 ns, so that the second comes while the first is still being carried into ``clk_fab`` and back. After
       each pair the tile must serve both ports and a soft read. Last, with ``clk_fab`` at 8, 10 and 20 ns, pairs
       of a pulse four ``clk_fab`` cycles long and a 2-cycle one, one to two ``clk_fab`` periods apart in steps of
       one ``clk_sys`` cycle, with the fabric pushing CPU-bound words from the end of each pulse. The words read
       from TO_CPU must be the last ones pushed after the second pulse, in order and once, and the tile must not
       fence.
     - DR-3, DR-7
   * - ``+test=reset_fab``
     - ``rst_fab_n`` alone, twice: with a page fault and a load queued behind it, a held soft access and a held
       miss, then with a soft access waiting. Requests in flight are dropped without response, snoops go on, the
       first request and a register read after the reset are served, shadow FIFOs return to reset, plain and fault
       registers are kept, the waiting access ends with code 3 and no fence.
     - DR-7
   * - ``+test=reset_reg``
     - ``rst_reg_n`` alone, three times during traffic: ``reg_irq`` low during the reset, a waiting read and a sent
       soft read abandoned, a read in the first cycle after each reset, and the stale reply rule for the abandoned
       soft read.
     - DR-7
   * - ``+test=random +seed=1``
     - The reference model's random vectors (synonyms, evictions, zero masks, other-cache writes at barriers with
       expected data), then twelve rounds of random requests on a small set of lines with other-cache requests, VC2
       holds, slow credits, home delays and fabric clock changes at random times.
     - the whole protocol at random

Release 1.1 adds these sequences to the runs above, in the bench patch of the ECO. Six of them fail on the RTL of
revision 2 without the corrections that the Revisions table of *Sabie-FCA interface specification* describes. The
other four were written against partial corrections, and each fails on its own: ``tlb_ctrl_stream`` on a TLB stage
that applies the TLB enable at once and the port enable a cycle later, ``tlb_ctrl_held`` on one that follows the new
enable only for a request held by a fault, ``soft_behind_full_channel`` on a soft access that times out before it
is sent, and ``reset_reg_in_resume`` on a resume allowed in the first cycle of the front-end reset. Those four
were not run on the RTL with no correction. Three more sequences in the reset_fab run cover resets of the minimum
length. Each fails in every trial on the RTL whose reset synchronizers act only on clock edges, and passes on the
RTL whose synchronizers are set by the pin (run ``swfence-5``). Each can also be run alone by its name.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Run
     - Sequence
     - What it checks
   * - tlb
     - ``tlb_duplicate_vpn``
     - Two valid entries with one VPN at index pairs 5 and 7, 0 and 1, 2 and 6, 6 and 7 on both ports. A load
       sends one GETS, for the lower entry's frame, and a store through a lower entry with R only faults although
       the higher entry has W.
   * - tlb
     - ``tlb_retry_disabled``
     - A load stopped by a page fault with two requests behind it, then CTRL disables its port (0x32 and 0x22 on
       port 0, 0x31 and 0x11 on port 1) and the fault is retried. All three requests get error responses.
   * - tlb
     - ``tlb_ctrl_held``
     - A request waits on ``xreq_ready`` in the TLB stage, behind a held miss, while CTRL disables or enables its
       port, on both ports with the TLB on and off. The waiting request follows the new enable.
   * - tlb
     - ``tlb_ctrl_stream``
     - Port 0 streams TLB hits while one CTRL write turns off the port and its TLB together (0x33 to 0x22), and
       back, 16 trials each way. Every load gets its translated data or an error response, in one run of each,
       and no GETS goes out for the untranslated line.
   * - races
     - ``race_inv_in_fill``
     - INV valid 0 to 8 ``clk_sys`` cycles after the first DATA_S flit of the port's GETS, both ports. The fabric
       gets the load data and then one "invalidate line" for the line.
   * - regs
     - ``queued_writes``
     - Forty plain writes and pushes back to back with ``clk_fab`` at 20 MHz and TIMEOUT 1, 5 and 40. Every write
       is acknowledged without error.
   * - regs
     - ``soft_behind_full_channel``
     - ``clk_fab`` stopped, two plain writes fill the down channel, and a soft read and then a soft write wait 600
       cycles with TIMEOUT 200. Each is sent once the clock runs and completes without an error code.
   * - fence
     - ``soft_reply_behind_drops``
     - Two replies that must be dropped (wrong seq, bad parity, both) and then the right one in three consecutive
       ``clk_fab`` cycles, at 2.857 and 50 ns. The read returns the third reply's data, and only a bad parity
       fences (ERROR 3).
   * - reset_reg
     - ``reg_reset_in_soft``
     - ``rst_reg_n`` at ten positions 9 to 13 cycles after ``reg_req`` of a soft read or write, held 2 to 5
       ``clk_reg`` cycles, TIMEOUT 400 and no reply. A sent access leaves no fence and ERROR 0, and the next soft
       access gets code 5. One that was not sent leaves nothing.
   * - reset_reg
     - ``reset_reg_in_resume``
     - A soft read held after code 4, then its repeat once the fault is aborted, and ``rst_reg_n`` 6 to 15
       ``clk_sys`` cycles after the repeat's ``reg_req`` (20 trials). The held access is either kept or abandoned
       as stale, both outcomes occur, another soft access gets code 4 or 5 without being sent, and the reply
       leaves no fence.
   * - reset_fab
     - ``reset_short_request``
     - ``rst_fab_n`` held two ``clk_fab`` cycles and ``rst_sys_n`` held two and three ``clk_sys`` cycles, falling
       at 0.10, 0.35, 0.60 and 0.85 of a ``clk_fab`` cycle, with ``clk_fab`` at 2.857, 5, 20 and 50 ns (48
       trials). Three loads per port wait on the pins from the rise. Each is held off by ``fabN_req_ready`` or
       taken and answered, with data after ``rst_fab_n`` and an error after ``rst_sys_n``.
   * - reset_fab
     - ``reset_short_messages``
     - The same resets (96 trials) while load data streams back and a PLAIN write is 3 to 6 ``clk_fab`` edges
       from the down pins. No ``fabN_rsp_valid`` or ``fabr_down_valid`` appears after the rise before new
       traffic.
   * - reset_fab
     - ``reset_short_push``
     - The same resets (48 trials). The fabric pushes a CPU-bound word with credit in the first cycle with
       ``fabN_req_ready`` high, and TO_CPU_COUNT and TO_CPU return it.

Model counterexamples
---------------------

Each counterexample of the two Murphi models is a file ``tests/cases/model_*.txt`` and a sequence of the races run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counterexample
     - Bench sequence
   * - ``model_fill_overtakes_writeback``
     - A dirty victim evicted by a fill answered at once, without and with a FWD_GETS to the victim during the
       readout. PUTM and DATA_RSP must carry the stored line.
   * - ``model_forward_overtakes_data_m``
     - FWD_GETS and FWD_GETM sent while DATA_M is held back. No answer and a credited rx slot before the fill, then
       data with the store, and for FWD_GETM an invalidation after the store ack.
   * - ``model_inv_between_fill_beats``
     - INV one cycle after the first DATA_S flit, alone and with a load of another line queued. INV_ACK within the
       bound, load data then invalidation, and the next load misses.
   * - ``model_inv_overtakes_data_s``
     - INV ahead of a held DATA_S, then another cache's store. INV_ACK within the bound, the invalidation is the
       message right after the load data, and the next load misses.
   * - ``model_overflow_invalidate_all``
     - 19 invalidations with the fabric clock stopped and one load held, released before and after a slot frees.
       Every INV_ACK within the bound, and the load data finds the overflowed line gone from the soft cache.
   * - ``model_snoop_fabric_stalled``
     - FWD_GETS and INV to a dirty line while the fabric clock is stopped with a store ack queued. Both answered
       within the bound, and the line is gone from the soft cache before the next response.
   * - ``model_soft_store_ack_update``
     - A store hit on an E line that the soft cache holds. No invalidation, and the soft copy takes the store.
   * - ``model_store_merge_during_drain``
     - Two stores to one beat back to back, with FWD_GETS at eight offsets. DATA_RSP and a later load carry both.
   * - ``model_store_then_load_same_beat``
     - A store and a load of one beat behind a miss, and the same with FWD_GETS in place of the load.
   * - ``model_tag_rows_back_to_back``
     - The fill and INV of the previous sequence with a load of another set queued, and a store hit changing a tag
       row with a snoop to another line of the set at eight offsets behind a released miss.
   * - ``model_refill_during_snoop_readout``
     - X in M with a store and the other ways of its set valid, a store miss to Z waiting for DATA_M, then a
       FWD_GETM to X while a load of Y (same set) queued behind a released miss reaches stage A, at 20 offsets on
       port 0 and 5 on port 1, with DATA_M Z sent at once. DATA_RSP X must carry the store, and Y's load its own
       data.
   * - ``model_upgrade_loses_s_copy``
     - An upgrade GETM overtaken by another cache's store. INV_ACK, then DATA_M with the other cache's data, the
       invalidation ahead of the store ack, and a later load with both.

Reference model and vectors
---------------------------

``model/ref_model.py`` models each port as the accelerator sees it: translation, and every load returning its beat
with every earlier store of the port applied. It writes ``tests/cases/workload.hex`` and ``random.hex`` with the
expected data of every load, and ``model_cases.hex``, which lists the bench sequence for each
``tests/cases/model_*.txt``. It stops on a counterexample file that has no sequence, so a new counterexample cannot
go unrun, and on a TLB index past the tile's 8 entries. ``python3 model/ref_model.py --check`` compares the
committed files with fresh ones.

Limits of the bench
-------------------

- The fabric models do not serve loads from their soft caches. The soft caches are compared with the tile only
  when a run has drained and at chosen points, so a soft cache that is stale for a while and then corrected is not
  seen.
- The snoop bound is measured only for snoops sent by a test to a port known to be quiet. Snoops sent for the other
  cache during traffic are checked for their answer and data, not for their latency.
- The bench allows 4 cycles of the output's clock for an output to clear after a reset is asserted, where the
  specification gives the second edge. Release 1.1's bench holds the mesh pins to the second edge after a fall of
  ``rst_sys_n``, and the fabric pins only as far as nothing from before a reset may come out after the pin rises.
- A ``clk_fab`` cycle that began before a reset pin fell counts as before the reset. With ``rst_sys_n`` of 2 or 3 ns
  and ``clk_fab`` at 5 to 50 ns, a request or push taken at the first edge after the rise was in that cycle, and
  the tile drops it. The specification says so in section "Resets", and the short-reset runs present the first
  request from the next edge.
- The short-reset runs take the first cycle with either port's ``fabN_req_ready`` high for the up channel. They do
  not check that both ports' ready rise together, or the bound of 9 and 14 ``clk_fab`` cycles that section
  "Register channels to the fabric" gives for the register channels. ``rst_sys_n`` falls clear of ``clk_sys`` and
  ``clk_reg`` edges and rises clear of ``clk_fab`` and ``clk_reg`` edges, since without delays the order of
  events at a shared instant decides what either side sees. A pin edge on a clock edge is not tested.
- Some release 1.1 sequences find their fault only at a lucky timing. ``tlb_ctrl_stream`` needs the CTRL write
  to land in the one cycle in which a request is handed on, and saw it in 9 of 16 trials on the RTL it was
  written against. ``reset_reg_in_resume`` meets the resume cycle in 2 of its 20 trials.
- The reply FIFO's head register cannot be seen at the pins. Four entries without it pass every run, so its
  purpose, a free slot back to the fabric one cycle sooner, rests on timing analysis alone.
- An INV sent between the beats of a DATA_M fill invalidates the row that the first beat installed, and a later
  forward is then answered without the store. A probe outside the bench showed this at gaps of 0 to 8 cycles, on
  both revisions. We believe that a home following the protocol never sends that INV, since it collects every
  sharer's INV_ACK before it sends DATA_M, and the bench's home model reports such an INV as a violation, but the
  protocol model was not asked.
- A store with an all-zero mask, or one that rewrites the bytes already there, cannot be seen in the data, so the
  bench accepts it in or out of data returned before its ack.
- Stores of one port behind a request stopped by a page fault must not go to the faulting request's line, since the
  bench places the retried store in program order when it is answered.
- Macro enables and the tag macro's one access per cycle are not visible at the pins. The races run makes the
  collisions, and the pipeline model and the wrapper assertion check them.
- Clock gating shows at the pins only as the cycle that a quiet port takes to wake for a request. The snoop run
  checks that this cycle is there on both ports, so a port gate that never closes is seen, but not one that
  closes late or opens now and then for nothing, nor the register block's gate. A design that woke without the
  cycle would fail this check with its gating intact.
- Both ports have homes of their own, so a line shared by the two ports is not exercised.
- Verilator 5.046 (its V3Life pass) can lose the stores that a loop with a task call and a break makes to a
  variable, so the value read after the loop is the one from before it. The vector runner therefore ends its
  loop in the loop condition. A build with the pass turned off (``-fno-life``) gave the same verdict in all
  twelve runs, but other loops of this kind may still hide a wrong value.
- Only the tile's own ``TLB_ENTRIES`` of 8 is run (``tlb_entries`` in the bench package). Other settings of the
  parameter are not tested.
- The specification chooses a victim as "an invalid way first, else the tree PLRU" (*Sabie-FCA design*,
  Coherence). It gives neither which invalid way is taken nor the bit order of the tree, and the pins show the
  evicted line but not the way. The bench therefore checks only what every 4-way tree PLRU gives: a miss evicts
  nothing while its set has an invalid way, and never one of the two lines used last, where a hit and a fill each
  count as a use. That a fill counts as a use is our reading, since the specification does not say which accesses
  update the tree. The exact victim is not predicted.
- The soft timeout is checked about 20 cycles inside and 30 cycles past TIMEOUT, not to the cycle, because the
  bench sees the access only at the ``fabr_`` pins, some 10 cycles after it starts waiting in ``clk_sys``.
- A ``rst_sys_n`` pulse that no ``clk_fab`` edge sees reaches the fabric side through the tile's synchronizers at a
  time the bench does not know. The fabric-side pin checks (``fabN_req_ready`` after a reset, outputs at 0, held
  outputs) pause for 8 ``clk_fab`` cycles after such a pulse, and the tests apply short pulses only with both
  ports idle. The register channels are idle too, except in the last pairs of the reset_sys run, where the fabric
  pushes up messages from the end of each pulse. The CPU may then miss the first words after the second pulse,
  since no port accepts a transfer while the logic behind it is in reset (*Sabie-FCA interface specification*,
  Resets), but every word it reads must be one of the last pushed. The replies sent there find no access pending
  and are dropped, so a stale reply would show only by meeting a soft access with its seq, which the run does not
  arrange. Before the handshake fix, pairs of two 2-cycle pulses hardly ever made the FIFOs return stale words, while a
  first pulse of a few ``clk_fab`` cycles did (see `Mutants`_).


Mutants
-------

The sign-off mutant check flips or ties one bit of the RTL at a time and needs a run to fail. The table gives the
changes that survived an earlier version of the bench and the check that now catches each, found by repeating the
mutant's runs with the new bench. The changes are named as the mutant report gives them.

For release 1.1 the check also draws lost-reset mutants on the synchronizer flops that the reset pins set, and its
model sets each such flop through a net computed from the pin. The bench's top module drives the tile's reset pins
from edge-triggered processes that follow the interface, since under Verilator 5.046 that model misses short
``rst_sys_n`` pulses written straight through the interface. The check catches 28 of 30 and 20 of 20 control
mutants in the whole sign-off of run ``swfence-6``, with the two survivors below. Leaving the second flop of the
``clk_sys`` reset synchronizer without its set, so that the ``clk_sys`` logic enters reset one edge late, is caught
by the mesh monitors, which check that the tile's mesh pins read 0 at the second ``clk_sys`` edge after
``rst_sys_n`` falls between two edges (fence, reset_fab and reset_sys runs). Holding address bit 7 of the register
front end at 0 after the first ``clk_reg`` edge of an access is caught by the regs run's 2.5 ns phase on soft
registers, and by no sequence at the specified 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Change
     - Caught by
     - Run
   * - ``fca_cache_pipe``: a parked forward replayed although the tag write buffer is full (``!tag_block`` tied to
       1 in ``parked_go``, port 1)
     - upgrade streams with a parked FWD_GETM: the forward is answered by INV_ACK without the store
     - races
   * - ``fca_cache_pipe``: UPG_ACK taken although the tag write buffer is full (``resp_opcode == OP_UPG_ACK`` tied
       to 0 in ``resp_go``, port 1)
     - upgrade streams: a lost row leaves a stored line without its store, or a stale load
     - races
   * - ``fca_cache_pipe``: fills do not update the PLRU (``c_beat == 2'd0`` tied to 0, port 0)
     - victim choice: the line filled last is evicted by the next miss
     - races
   * - ``fca_cache_pipe``: error stores take a store-buffer entry (``!xreq_error`` tied to 1 in ``sb_alloc``, port
       1)
     - six error stores on the disabled port 1: later stores wait forever
     - tlb
   * - ``fca_reg_front``: the held address loses bit 7 (``access_addr[7]`` tied to 0 on the hold path)
     - unmapped reads at ``clk_reg`` 2.5 ns: 0x0080 returns ID
     - regs
   * - ``fca_reg_control``: soft reads send their write data (``access_copy_we`` tied to 1 in the down data)
     - random ``reg_wdata`` on reads: a soft read with data
     - regs, fence, resets
   * - ``fca_reg_soft``: the timeout count runs during a page fault (``counting && !run_out`` tied to 1)
     - held soft read: the repeat ends with code 3
     - regs
   * - ``fca_reg_shadow``: TO_CPU FIFO 1 never uses its upper four slots (``write_pointer[5]`` tied to 0)
     - TO_CPU FIFOs past their wrap: wrong words
     - regs
   * - ``fca_port``: the root clock gate of port 1 always on (``pin_activity || fifos_nonempty`` tied to 1)
     - a miss after a quiet spell leaves as early as one to the port held awake by VC1 credit pulses
     - snoop

These changes still survive, and we see no check at the pins that could catch them. A fourth, in the reset handshake
of ``fca_dc_fifo`` (``!read_ack`` tied to 1 where a reset request is raised again), is no longer drawn since that
line changed for the system reset: control mutant 108 is now in ``fca_reg_control`` and is caught by the regs run.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Change
     - Why the pins do not show it
   * - ``fca_cache_pipe``: an error request waits for a full tag write buffer like a real one (``fq_error[fq_next]``
       tied to 0 in ``a_fabric``, port 1)
     - The error request is only delayed by the cycles in which the buffer blocks stage A, and it keeps its place
       behind older requests. The specification fixes no response time to the cycle. The tlb run sends error
       requests on the disabled port 1 during bursts of invalidations, which drives this path. With the change its
       pins differ in timing only (later error responses, and more invalidations sent singly rather than through
       the overflow path), and the run passes. A changed copy run beside the tile on the same inputs differs from
       it in the tlb run alone, first by an invalidation that comes before an error response instead of after it.
   * - ``fca_reset_bridge``: bit 1 of the echo count held at 1 outside reset, so that the ``clk_sys`` reset into
       ``clk_fab`` is released after two echo cycles instead of four
     - The ``clk_fab`` side only leaves reset about one ``clk_fab`` cycle earlier. A second reset pulse that starts
       and ends within one ``clk_fab`` period is still seen, because the target reset is still high at the next
       ``clk_fab`` edge. The reset pairs of the reset_sys run pass with the change. A standalone simulation of the
       bridge alone (100,000 random pairs of ``rst_sys_n`` pulses, ``clk_fab`` periods of 2.857 to 63 ns, not kept
       in the repository) found no pair that the original or the changed bridge missed, while a bridge that ignores
       the echo missed 2,092 of 4,000. Two echo cycles would be enough for the two-flop synchronizer, and the
       specification bounds the time to leave reset only from above, which an earlier release meets. A changed copy run beside the tile on the same inputs matches it at
       every pin in all twelve runs.
   * - ``fca_dc_fifo``: the reply FIFO takes a push while its own reset request is waiting for the acknowledge
       (``!write_request`` tied to 1 in ``write_active``)
     - The word is cleared with the write pointer when the acknowledge comes, and the read side never reads it,
       because it sees the request before the pointer. It could only come out through a stale read, in which the
       read side takes a slot the write side has not refilled. Such reads happened before the handshake fix, when
       ``rst_sys_n`` reached ``clk_fab`` for a single cycle while the acknowledge of the previous handshake was
       still high. The old acknowledge then ended the new request at once, and the real one cleared the write
       pointer again after the read side had restarted. The system reset now raises a request only once the old
       acknowledge has fallen and holds the side's own acknowledge low, and the last pairs of the reset_sys run
       check for stale words at the pins.

