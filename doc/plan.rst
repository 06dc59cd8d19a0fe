Sabie-FCA design
================

Sabie-FCA is a coherent adapter tile between an embedded-FPGA region and the SoC mesh. It has two identical memory
ports and one register block. Each port is a 16 KB, 4-way proxy cache with 64-byte lines that joins the mesh's
directory MESI protocol at 1 GHz, with a fully associative TLB in front of it and dual-clock FIFOs to the fabric
behind it. The register block gives the SoC a four-phase register port into shadow registers in ``clk_sys`` and soft
registers in the fabric, and fences a fabric that misbehaves. We follow "Duet: Creating Harmony between Processors
and Embedded FPGAs": the memory hub and its fence (section II-B), the proxy cache that never waits on a
write-through soft cache (section II-C), the TLB with page faults and the VPN kept beside each tag (section II-D),
the control hub (section II-E) and the shadow registers (section II-F).

The tile is implemented flat in ASAP7 as one level, ``sabie_fca``, of about 50,000 standard cells and ten SRAM
macros. The port is one module (``fca_port``) instantiated twice and placed as mirror images. What is seen at the
pins and registers is specified in *Sabie-FCA interface specification*, and this document describes how the design
meets it. Figures marked "estimate" come from the arithmetic in this document and are replaced by measured ones as
the flow produces them.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 36 12

   * - Unit
     - Instance, module
     - Per
     - Contents
     - Cells (estimate)
   * - mesh interface
     - ``u_mesh``, ``fca_mesh_if``
     - port
     - rx pin registers, rx buffers (VC1 2 flits, VC2 8 flits), tx queues (VC0 5, VC2 6), credit counters
     - 6,500
   * - coherence controller
     - ``u_coherence``, ``fca_coherence``
     - port
     - 4 MSHRs, writeback buffer, snoop handling, tree PLRU
     - 5,000
   * - cache pipeline
     - ``u_pipe``, ``fca_cache_pipe``
     - port
     - arbiter, stages T, C, W and D, tag write buffer, store buffer, SRAM wrappers
     - 6,500
   * - TLB
     - ``u_tlb``, ``fca_tlb``
     - port
     - ``TLB_ENTRIES`` = 8 (8 to 32), fault capture
     - 3,000
   * - fabric FIFOs
     - ``u_fifos``, ``fca_fabric_fifos``
     - port
     - request FIFO (8), response FIFO (16), fabric pin registers, reservations
     - 7,000
   * - register block
     - ``u_regs``, ``fca_reg_block``
     - tile
     - four-phase front end, shadow and control registers, register channels, fence checker
     - 3,500

Two ports and the register block came to about 59,000 cells in the first estimate. The first synthesis of the
complete RTL (run ``first-placement`` in runs/) counted 94,133 cells with 16 TLB entries a port, of which 24,500 are
flip-flops, so the estimate missed the flop count of the FIFOs and mesh buffers by about half. A TLB entry costs
about 200 cells, and even at 8 entries the tile stays far above 50,000. We therefore set ``TLB_ENTRIES`` to 8, the
nearest setting, and correct the planned size to about 91,000 cells rather than cut function. This is still under
the specification's ceiling of 100,000 cells. Reset synchronizers sit in ``u_resets`` and each port's root clock gate
in ``u_port<N>/u_clock_gate``.

Addresses are Sv39 virtual (39 bits) and 40-bit physical. A 4 KB page holds the set index and line offset (VA[11:6]
and VA[5:0]), so the cache is indexed before translation and the tag is PA[39:12] (28 bits).


Memories
--------

======================  ====  ==========================================  ================  ===========
Macro                   Per   Use                                         Address           Size (um)
                        port
======================  ====  ==========================================  ================  ===========
``fakeram_256x128``     4     data, one way each, one 128-bit beat a row  {set[5:0], beat}  16.72 x 84.0
``fakeram7_64x256``     1     tags, 64 bits per way                       set[5:0]          33.25 x 46.8
======================  ====  ==========================================  ================  ===========

A tag row holds four ways of 64 bits: PA tag (28), state (2, I/S/E/M), VPN (27), parity (1) and 6 spare bits. The
parity bit is written with every row but is not checked, because the interface has no error path for a tag fault.
Neither macro has a write mask, and each has one port and takes one access a cycle. The tag row is always written
whole, from the row read one stage earlier. A partial store reads its beat, merges its bytes and writes the beat
back later. Both macros read synchronously. The kit's Liberty is typical only (clock to output 218 ps, setup 50 ps),
and we add 10% to both at sign-off. Each macro sits behind a wrapper (``fca_sram_tag``, ``fca_sram_data``) with our
own behavioural model, because the kit ships none for the 64x256 and its 256x128 model ORs writes.

The rest of the storage is flip-flops.

=====================  ===========================================  =================================
Store                  Size per port                                Bits per port (estimate)
=====================  ===========================================  =================================
rx buffers             10 flits of 144 bits                         1,440
tx queues              11 flits of 144 bits                         1,584
MSHRs                  4, with address, VPN, id and a store beat    880
writeback buffer       one 64-byte line, address, state             550
store buffer           4 merged beats with set, way and beat        560
TLB                    8 entries of 58 bits                         470
request FIFO           8 entries and the head, of 185 bits          1,665
response FIFO          16 entries of 169 bits                       2,700
PLRU                   64 sets of 3 bits                            190
=====================  ===========================================  =================================

With the register block's FIFOs and registers (about 1,800 bits) and the pin registers (about 1,400), the tile holds
about 24,000 flops (estimate).


Port pipeline
-------------

A fabric request is taken into the request FIFO in ``clk_fab``, moved into the FIFO's head register in ``clk_sys``
and read from there by the TLB stage, which is two cycles (registered compare, then the PPN mux) so that 32 entries
meet 1 GHz. The TLB stage pops a request only with a response slot reserved, and it checks parity, enable and fence
there. The translated request then enters the port's single arbiter. The arbiter's priority is snoops (mesh VC1),
then fills and other responses (mesh VC2), then follow-ups (writeback reads, store-buffer writes, parked forwards,
requests replayed after a fill), then fabric requests.

=====  ============================================================================================================
Stage  Work
=====  ============================================================================================================
A      arbitration, store-buffer entry reserved for a store, winner registered
T      tag macro read, address from the A register
C      tag row out of the macro, PA compare on four ways, MSHR and writeback-buffer match, way select, next state,
       new tag row, all registered
W      new row into the tag write buffer, and the request's one data macro access (hit beat read, dirty snoop beat
       read, fill beat write, writeback beat read, store-buffer write)
D      beat registered from the read mux, merged with a matching store-buffer entry, pushed to the response FIFO or
       a tx queue
=====  ============================================================================================================

C is the cycle after the registered tag read and holds the compare, the way select and the state update, which is
what fixes the snoop bound. Each macro gets one access a cycle. The tag macro is read only in T. A changed row waits
in a one-row tag write buffer and is written in the next cycle that has no read in T. Reads in T and C of that set
take the row from the buffer, or from C or W when a newer one is on its way. When the buffer is full and C produces
another changed row, or W already carries one, A issues nothing for one cycle so that the buffer drains. The
second condition covers two changed rows of one set in consecutive cycles (a fill's first beat and an INV), which the
pipeline model found. Data macros are touched only in W, by
one request at a time, and cannot collide. The data read is serial. The compare picks the way and only that way's
macro is enabled, which makes a hit enable two macros (the tag and one data macro).

A fill's first beat reads and rewrites the tag row (tag, state, VPN). Beats 1 to 3 go straight to W without a tag
read. The MSHR stays valid until beat 3 is written, and requests and snoops to the line keep matching it until the
line is complete. An INV that arrives between the beats of a DATA_S fill also invalidates the row that beat 0 wrote
and stops the remaining beats, so the line is not left valid after INV_ACK. A miss never takes a way whose line is
still being read out for a snoop, so that the new fill cannot overwrite a beat before the snoop has read it. These
rules come from the pipeline model (findings P1, P2, P3, P5 and P6 in *Sabie-FCA protocol and pipeline models*).

A partial store reads its beat in W, merges its bytes in D and parks the merged beat in the store buffer, which
writes it to its way in the next free W slot. Loads, snoop data reads and writeback reads look the buffer up in D,
and those that match an entry's set, way and beat take the merged beat from it. A later store to that beat merges
into the same entry. The lookup is in D and not in C, because a store one slot ahead is still in W when the next
request is in C. An entry that a store in D merges into is not drained in that cycle, or the merge would be lost. A
fill beat that is written cancels a stale entry of the same set and beat. The buffer has
four entries, and a store reserves one in A, waiting there while all four are reserved. A single entry checked in A
is not enough. Take three back-to-back stores S1, S2 and S3 to M lines, issued from A in cycles 1, 2 and 3. S1 parks
its beat at the end of cycle 5. S2 and S3 hold the W slots of cycles 5 and 6, so S1's beat cannot be written, and S2
reaches D in cycle 6 with the one entry still full and overwrites it. Four entries cover the stores that can sit
between A and D at once, and reserving in A means D does not find the buffer full.

Snoop latency is counted from the cycle the snoop flit is valid on ``meshN_rx_*`` to the cycle the first answer flit
is valid on ``meshN_tx_*``.

=====  ================================  ================================
Cycle  Clean line (ack)                  Dirty line (data)
=====  ================================  ================================
0      rx pin register captures          rx pin register captures
1      A                                 A
2      T                                 T
3      C                                 C
4      W, ack head built                 W, beat 0 read
5      tx arbitration, output register   D, beat 0 registered
6      on the pins                       tx output register
7                                        on the pins
=====  ================================  ================================

The bound is 8, which leaves one cycle spare. A flit captured at the end of cycle 0 is bypassed from the pin
register to the arbiter in cycle 1, and a flit pushed to an empty tx queue with a credit held reaches the pins two
cycles later. A snoop never waits for a fabric response or for space in the response FIFO. It holds for every snoop
to a stable line, or to a line whose MSHR or writeback buffer can answer at once, with the port otherwise idle,
whatever the fabric clock.

At 350 MHz a port takes one fabric request every 2.86 ``clk_sys`` cycles, and a hit uses one arbiter slot. That
leaves about two thirds of the slots for fills (four slots a line), writebacks (four), snoops and store-buffer
writes.


Coherence
---------

The port behaves as a private write-back cache in the directory protocol, with the messages, snoop answers and races
given in the interface specification. An MSHR holds the line address, the request's VPN and id, the op and, for a
store, the merged beat and mask. A miss picks its victim in C (an invalid way first, else the tree PLRU, not a way
that another MSHR holds) and reserves the way. A valid victim moves to the writeback buffer with PUTS, PUTE or PUTM
and sends its invalidation to the fabric, and the GET leaves once the victim's beats are in the buffer. A miss waits
while the writeback buffer is still busy with an earlier victim, so misses that evict go at one per PUT_ACK round
trip. Misses to invalid ways are not held back.

Responses always sink. A fill has its MSHR and way before its GET is sent, the rx VC2 buffer holds two fills, and a
fill beat is written in W without waiting for the fabric. The tx VC2 queue is separate from VC0 and has priority, so
answers do not wait behind requests or PUTs. The tx VC0 queue holds five flits, which is one PUTM.

Three races need care, and the interface specification gives their outcomes. An INV that overtakes the DATA_S of a
GETS is acknowledged from the MSHR, and the data is then used once and not installed. DATA_E and DATA_M are always
installed, because an INV that arrives before them concerns an older copy. A forward that finds a GETS or GETM
outstanding is parked in the MSHR (one per MSHR), which frees its rx slot, and it is answered after the fill and any
store waiting on it.

Two Murphi models check this before the RTL, one of the messages and one of the pipeline cycle by cycle with its
tables, stalls and bypasses. They check ownership, data, order and deadlock, and each counterexample becomes a case
in the testbench's races run.


Fabric side
-----------

The request FIFO has 8 entries. Its fabric side sees a pop about three fabric cycles after it happens, and 8 entries
keep ``fabN_req_ready`` high in a stream. Parity is checked on the fabric side and carried as one bit.

The request FIFO's read side is first-word-fall-through, with a head register and its valid bit in ``clk_sys``. With
the TLB compare fed straight from the FIFO's read mux, the path into the lookup registers took about 910 ps of the
1,000 ps period after clock tree synthesis and left nothing for clock skew, so the compare now starts from the head
flops. The oldest word moves into the head whenever the head is empty or popped, so the TLB stage can still pop one
request per cycle. Its entry is freed as it moves, which is never later than the pop. A request that reaches an
empty FIFO spends one more ``clk_sys`` cycle there before the TLB stage sees it. The head is emptied whenever the
read side is not active, so a reset of either side drops the word it holds along with the rest of the FIFO.

Responses and invalidations share one response FIFO of 16 entries and reach the fabric in the order pushed. A
request leaves the request FIFO only with one response slot reserved. A synonym invalidation is pushed like any
other invalidation, into an unreserved slot, and if none is free the answer right behind it carries ``rsp_flush``.
That keeps one reservation a request, and the number of reservations follows from the loop between taking a slot and seeing it free again at 350 MHz.

=========================================================  ================  ================
Step                                                       Cycles            Time (estimate)
=========================================================  ================  ================
TLB stage, A to D, write pointer register                  8 ``clk_sys``     8.0 ns
write pointer through the synchronizer into ``clk_fab``    2.5 ``clk_fab``   7.1 ns
entry popped into the response pin register                1 ``clk_fab``     2.9 ns
read pointer back into ``clk_sys``, slot counted free      3 ``clk_sys``     3.0 ns
total                                                                        about 21 ns
=========================================================  ================  ================

About 21 ns is 7.5 fabric cycles at 350 MHz, so a stream of one request per fabric cycle holds 8 reservations at any
time. We allow up to 12 reservations, which leaves 4 for synchronizer jitter and a slower pop, and the other 4 slots take invalidations. At
a slower fabric clock the ``clk_sys`` part of the loop is fewer fabric cycles, which makes 350 MHz the worst case.

Invalidations do not wait. One that finds no free unreserved slot sets a sticky overflow, which is delivered as
``rsp_flush`` on the next response pushed or as an "invalidate all" entry in the next free unreserved slot, whichever
comes first. Without this, a burst of snoops during a stream would stall D behind the fabric and break the snoop
bound.

The register block uses three more dual-clock FIFOs in the same style: down (2 entries, 49 bits), up (8 entries, 36
bits) and reply (4 entries and a head register, 34 bits). An access pushes at most one down message and waits for
room while the down FIFO is full, with no timeout, since the fabric side drains one message per ``clk_fab`` cycle. So
two entries only limit the rate of back-to-back writes.

The up and reply channels have no ready, and a message can come in every ``clk_fab`` cycle. Their ``clk_sys`` sides
pop faster than ``clk_fab`` can push, so what sizes them is the loop from a push to the write side seeing the slot
free again. At 350 MHz, with both pointer crossings inside their 1 ns bound, that is at most 3 ``clk_fab`` cycles, or
4 when the pop waits one ``clk_sys`` cycle for the register block's clock gate. The up FIFO needs 5 entries and has
8. The reply FIFO moves each reply into a head register on the ungated ``clk_sys``, which takes the gate out of the
loop, so 4 entries are enough and neither FIFO fills in functional mode. Each shadow FIFO has credits both ways and
soft-register replies have a channel to themselves, and a full FIFO cannot hold a reply back.


Register block
--------------

The front end in ``clk_reg`` registers the request and passes it to ``clk_sys`` by a toggle handshake through
``fca_sync``. The ``clk_sys`` side decodes the address, performs the access and toggles the acknowledge back, which
raises ``reg_ack``. An access that needs no waiting is acknowledged about five ``clk_reg`` cycles after ``reg_req``
rises (estimate). Shadow registers, control registers, the TLB write port, the 16-bit timeout counter and the fence
checker all sit in ``clk_sys``. One access is in flight, which keeps shadow, soft and control accesses in order.

The fence checker takes the parity and credit errors from the channels and the soft-register timeout, records the
first cause in ERROR and fences both ports. The soft-register sequence bit, the stale-reply state and the held
access of the page-fault retry rule live beside the timeout counter. ``reg_irq`` is IRQ_STATUS & IRQ_MASK passed
through a two-flop synchronizer into ``clk_reg`` and a pin register.


Clocks, resets and modes
------------------------

=============  ===============  ================  ==========================================================
Clock          Period (func)    Period (shift)    Contents
=============  ===============  ================  ==========================================================
``clk_sys``    1.000 ns         10.000 ns         mesh interfaces, caches, coherence, TLBs, shadow registers,
                                                  system sides of every FIFO
``clk_fab``    2.857 ns         10.000 ns         fabric pin registers, fabric sides of every FIFO
``clk_reg``    5.000 ns         10.000 ns         register port front end
=============  ===============  ================  ==========================================================

``clk_sys`` is the memory controller clock, so the mesh link needs no crossing. The three clocks are asynchronous.
Every crossing is a two-flop synchronizer (``fca_sync``), a Gray-coded FIFO pointer (``fca_dc_fifo``) or a toggle
handshake built on ``fca_sync``, and each is bounded by ``set_max_delay`` without a false path.

The resets are active low and asserted asynchronously. Each domain's pin sets the two flops of its
``fca_reset_sync`` directly, and they release the reset on the second clock edge after the pin rises. The rest of the
domain uses that reset synchronously, because ASAP7 scan flops have no reset pin, and the synchronizer flops are
left out of the scan chains. A reset also reaches, synchronized, every other domain that shares a crossing with it,
and both sides of a crossing reset together. ``rst_sys_n`` sets the target flops of both reset bridges directly as
well, so ``clk_fab`` and ``clk_reg`` enter the system reset when the pin falls, not three ``clk_sys`` cycles later. A dual-clock FIFO clears both
pointers, and neither side accepts a transfer until both are out of reset and each has seen the other's reset end.
During ``rst_sys_n``, which reaches both sides, each side raises its reset request once the acknowledge of any
earlier handshake has fallen, holds it high, and sends no acknowledge of its own. Every register of the handshake
then has a known value after power-up, and the handshake ends once the reset is released. A request dropped by an
old acknowledge would let the read side restart before the pointers clear, and it would then read stale slots. A
fabric reset also toggles an epoch bit, and pushes from the cache that carry the old epoch are dropped, which is how
misses in flight finish into the cache while their responses are lost.

There are two modes. In ``func``, ``scan_en`` is held at 0. In ``shift``, every clock runs at 100 MHz and
``scan_en`` is timed as an input. The 16 scan chains each stay in one clock domain, and none ends on the first stage
of a synchronizer. In proportion to their flops, we plan 12 chains for ``clk_sys``, 3 for ``clk_fab`` and 1 for
``clk_reg`` (estimate), about 1,500 flops in each of the first fifteen. Flops are swapped to SDFH after floorplan
and stitched by location after global placement. Clock gates take ``scan_en`` on their test enable.


Clock gating and power
----------------------

Each port has a root clock gate in ``clk_sys`` that stops the port from stage A on, macros included. The register
block has one too. The three gates sit where the ``clk_sys`` trunk branches near the die centre. The mesh pin
registers stay on the free-running clock. The rx pin registers sit behind a leaf gate enabled straight from
``meshN_rx_valid``, and the credit registers are not gated. Nothing is lost while a port sleeps. Everything else
of the port sits behind its root gate, the mesh buffers and credit counters, the TLB table and the response FIFO's
storage and slot accounting among them. A TLB write from the register block opens the gate in its own cycle,
since it comes with no notice a cycle ahead.

The root gate's enable is a flop on the free-running clock. It is set from the raw rx valid and tx credit pins, the
request FIFO's occupancy as seen in ``clk_sys``, register accesses to the port and every unit's ``busy`` flag, and
it is cleared when all of them are low. The enable has to come from the pins a cycle early to meet the snoop bound.
Take an INV on the pins of a sleeping port in cycle 0. The rx pin register captures it at the end of cycle 0 through
its leaf gate, and the enable flop sees the raw valid at the same edge, so the root gate passes the edge that ends
cycle 1, which is stage A. Behind the root gate, the rx pin register would have missed the flit altogether, and an
enable taken from the rx buffer instead of the pins would cost a cycle on every snoop to a sleeping port. The enable
flops reset to 1, and each gate is held open while any reset that reaches its port is asserted, and the synchronous
resets always see a clock. A register on the free-running clock that samples gated state qualifies it with the
gate's enable, because gated state is frozen while the gate is shut.

Leaf gates are inferred at synthesis for every register bank with an enable, and the fabric pin registers have leaf
gates from ``fabN_req_valid`` and the response pop. Only synchronizer stages, credit registers and the gate enable
flops are left ungated, well under the 10% that the gating target allows. All pin registers of one interface sit at
the same gating depth, so their clock arrivals stay within the sign-off window of 5% of the period or 30 ps.

Full load is both ports streaming hits and fills, as in the testbench's workload run. Idle is the fabric clock
running with no requests and one invalidation per 1,000 cycles, and partial is one port streaming and the other
idle. In idle a port wakes for about seven cycles per invalidation and reads its tag macro once, which is 0.1% of
cycles, and a clean line leaves its data macros untouched. The targets are at most 15% of full-load standard-cell
power in idle and 60% in partial.


Floorplan
---------

The outline is derived from the area at 54% starting utilization (cells and macros over the core) on a 1.3:1
landscape rectangle.

==============================================================  ======================  ==========
Quantity                                                        Value                   Basis
==============================================================  ======================  ==========
standard cells, 90,327 after synthesis                          12,967.9 um2            netlist
macros, 8 x 1,404.5 + 2 x 1,556.1                               14,348.0 um2            LEF
core at 54%, 27,315.9 / 0.54                                    50,585 um2              derived
1.3:1 rectangle, snapped to the row and site grid               256.500 x 197.370 um    derived
die, with 1.08 um from the core to each edge                    258.660 x 199.530 um    fixed
==============================================================  ======================  ==========

The first estimate of the cells (6,900 um2) was far too low, because the FIFOs and mesh buffers hold about 24,500
flops. The outline above comes from the synthesized netlist of the frozen RTL (``flow/scripts/outline.py`` writes
``flow/outline.mk``) and stays fixed from RTL freeze on.

Port 0 takes the west half and port 1 the east half as its mirror image. The register block takes a centre column,
about 12 um wide (estimate), from the clock gates near the die centre down to the south edge. In each half, from
north to south:

* the mesh interface, under its mesh pins;
* the tag macro with the coherence controller and pipeline control beside it, its pin edge toward the pipeline
  control;
* one row of the four data macros, in two pairs whose pin edges face a shared channel of about 10 um (estimate)
  holding the pair's read mux and write-data registers;
* the TLB and fabric FIFOs along the south edge, under the fabric pins.

The data macro row is 84 um high and about 93 um wide (four macros, two channels and spacing, estimate) in a half of
about 107 um. The tag band takes about 49 um with its halo, which leaves about 40 um in all for the mesh band and
the south band (estimate). Macros use orientations R0 and MY only, which keep their M4 pins and power stripes
horizontal. Each macro keeps a halo of about 2 um (estimate) on its pin edge for hold buffers, because the macros
need 55 ps of hold once derated.

Pins go on the side of the logic they serve. North and south pins are on M5 and west pins on M4, both at a 0.048 um
pitch.

=====  ==========  ============================================  ======  ============  =================
Edge   Length      Pins                                          Count   Tracks        Pins per track
=====  ==========  ============================================  ======  ============  =================
north  258.7 um    ``mesh0_``, ``mesh1_`` (300 each)             600     5,389         1 in 9.0
south  258.7 um    ``fab0_``, ``fab1_`` (357 each), ``fabr_``    836     5,389         1 in 6.4
                   (122)
west   199.5 um    ``reg_`` (85), clocks, resets, scan (39)      124     4,157         1 in 33
east   199.5 um    none                                          0
=====  ==========  ============================================  ======  ============  =================

Each port's fabric pins spread over about 102 um below its half (1 pin in 6 tracks). The ``fabr_`` pins get a
35 um stretch in the middle, 0.288 um for each pin, but the placement script rounds the pitch down to whole tracks
and 0.288/0.048 falls just under 6 in floating point, so they stand 5 tracks apart (0.240 um) over 29 um. Every edge
has room to spare.

The power grid has M1 and M2 rails under the cell rows, M5 to M7 straps and a wide M8/M9 mesh, and signals use M2 to
M7. The straps are denser over the data macros, whose power pins are M4 stripes. Supply comes from bumps on a 50 um
grid centred on the die, VDD and VSS alternating in both directions. On the 258.7 x 199.5 um die that is 5 x 4
bumps, 10 for each rail, each placed so that its pad lies wholly on the die. Each bump has a 20 um square pad on
M9, and the IR analysis feeds each pad over its area on the M9 straps under it, because one feed point a bump
concentrates the current at the via stack. The first floorplan IR run sets the strap pitches.


Clock tree
----------

The three root gates sit together at the centre of the core, where the ``clk_sys`` trunk from the west pins
branches. The tree builder makes a tree below each clock source and each clock gate (``-no_insertion_delay``: it pads
no branch to the delay of the gates below it), and the flow then measures every register's latency and pads the tree
to a common target for each clock (``flow/scripts/cts_balance.tcl``). Clock wires are estimated on M5 and routed on M4
to M7.

The latency budget below comes from the stage delays of the tree builder's own tree on the placement of run
``full-signoff`` (slow corner, placement parasitics, trial ``cts-pad`` in runs/), against the distances of this
floorplan: the west clock pins lie about 129 um from the core's centre, and each port's half of the core is about
122 x 197 um beside a 12 um centre column.

=======================================  =============================  ==========  =================================
Part                                     Distance                       Stages      Budget (slow corner)
=======================================  =============================  ==========  =================================
``clk_sys`` pin and trunk to the root    129 um                         3 buffers   195 ps (pin 45, buffers 32, 47,
gates                                                                               70)
root gate (ICGx1)                        at the trunk's end             1           40 to 70 ps, by its input slew
distribution to the leaf gates           up to about 130 um             3 buffers   150 ps (about 400 ps at the leaf
                                                                                    gates' inputs, 60 ps apart)
leaf gate (ICGx1)                        beside its registers           1           30 to 40 ps
below a leaf gate                        at most 30 um a leaf cluster   0 to 3      0 ps (one register, 402 of 723
                                                                                    gates) to 100 ps (169 to 356)
latest subtree, and the target                                                      about 560 ps
=======================================  =============================  ==========  =================================

Without padding, the registers of one clock would spread over 190 to 570 ps, since a gate that drives a single
register is 100 ps earlier than one that drives 300, and the free-running registers skip both gates. The tree
builder's own padding had put 339 delay buffers in chains of up to 23 and 1,289 dummy loads into the tree (run
``full-signoff``), and still clocked the leaf gates of one port 70 ps apart: the launch register of the tag write
row path was clocked 130 ps after its capture register. The flow therefore pads by measurement:

* A head is a maximal subtree of buffers and clock gates that holds only registers. A head whose registers spread
  more than 20 ps is split into the subtrees one level below it, which keeps the skew within a head at 20 ps.
* The target of each clock is the latest mean of any head of 8 or more registers, set once before any pad.
* A split head first takes, in front of it, what all its heads below lack, so that a clock gate stays ahead of its
  registers. A trial that padded only after the gates clocked the leaf gates some 160 ps before the registers that
  drive their enables, and the gating checks missed by up to 454 ps.
* Pads are delay cells (HB2 to HB4, about 35 to 62 ps at the slow corner) and BUFx2 buffers (about 22 ps), chosen
  by their delays as measured on the layout, in two rounds: the first fills from below, the second to within half a
  buffer. The skew budget at the registers is thus 20 ps within a head and about 11 ps between heads.
* The SRAMs are set aside while the tree is built and then hung from the nearest leaf-level net of their own root
  gate's tree, through a BUFx8 beside that net's driver, and padded at the pin with BUFx4 buffers to 20 ps ahead of
  their branch's mean (the write paths start at registers beside the macro).

The launch and capture registers of the critical groups (C stage to the tag write row, data read to D, SRAM address
and write data) share their port's root gate and distribution tree down to the point where their leaf gates part;
the flow does not move them onto a deeper common branch. Scan chains are ordered by root gate before location, so
that a chain crosses between branches only a few times and hold repair along the chains stays small.


Timing budgets
--------------

Setup uncertainty is 3% of the period, hold uncertainty 8 ps, with 5% OCV at the slow corner (SS, 0.63 V, 100 C).

==========================================  ===========================================  ================================
Path                                        Budget                                       Notes
==========================================  ===========================================  ================================
mesh input to first flop                    1,000 - 400 - 30 = 570 ps, minus derate      about 540 ps usable (estimate)
mesh output from last flop                  1,000 - 400 - 30 = 570 ps, minus derate      same
fabric input to first flop                  2,857 - 1,400 - 86 = 1,371 ps                about 1,300 ps usable (estimate)
register port input                         5,000 - 2,000 - 150 = 2,850 ps
tag read to C register                      970 ps                                       table below
A register to macro address or data pins    1,000 - 30 - 55 = 915 ps                     macro setup 50 ps + 10%
data read to D register                     970 - 240 = 730 ps for read mux and merge
==========================================  ===========================================  ================================

The path from the tag macro to the C register is the one the snoop bound fixes.

=================================================  =====================
Step                                               Delay (estimate)
=================================================  =====================
macro clock to output, 218 ps + 10%                240 ps
row bypass mux                                     60 ps
PA compare, 28 bits on four ways                   120 ps
hit and way select                                 60 ps
next state, MSHR and buffer matches                150 ps
new row mux                                        100 ps
wire                                               100 ps
flop setup                                         30 ps
total, against 970 ps                              860 ps
=================================================  =====================

About 110 ps remain, before the 5% derate on the logic takes about 30 ps of it.


IR budget
---------

The limit is 3% static drop per rail at 1.25 times full-load power. Static drop is linear in the current, so it is
2.4% at the workload's power, about 17 mV at the typical corner's 0.70 V. Every macro is counted as enabled at its
fixed figure (7 mW for a 256x128, 5 mW for a 64x256), which is 66 mW. With about 25 mW of cells (estimate) the tile
draws about 91 mW, or 130 mA at 0.70 V, about 16 mA per VDD bump. That is 2.3 W/mm2 over the die and, for the 56 mW
of data macros over their two rows of about 93 x 84 um, about 3.6 W/mm2 there. This is why the pads are fed over
their area, the M8/M9 mesh is wide and the straps are denser over the data macros. The grid is sized from an IR run
at the first floorplan.


Targets
-------

===================================  =========================================  ===============================================
Target                               Limit                                      Measured by
===================================  =========================================  ===============================================
setup and hold                       met in func and shift, slow and fast       ``signoff`` on the routed design with
                                     corners                                    extracted parasitics
SLVT cells                           at most 25%                                our own script on the final netlist
static IR drop                       under 2.4% per rail at workload power      ``signoff`` ir, macros at 7 and 5 mW
idle standard-cell power             at most 15% of full load                   our own script, idle run against workload run
partial standard-cell power          at most 60% of full load                   our own script, partial run against workload run
clock-gated flops                    at least 90%                               our own script on the netlist
macro enables in idle                under 1% of cycles, each macro             our own script over the idle run
snoop latency                        at most 8 ``clk_sys`` cycles               ``snoop_cycles`` printed by the testbench runs
throughput                           1,000 hit beats per 1,000 fabric cycles    ``hit_beats_per_kcycle`` from the workload run
outline and pins                     54% at start, 1.3:1, pin sides as above    CI check on the placed design
scan                                 16 chains shift cleanly                    scan shift simulation of every chain
reset                                no control output unknown after reset      four-state simulation (Icarus)
===================================  =========================================  ===============================================
