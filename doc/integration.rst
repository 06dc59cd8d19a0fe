Sabie-FCA integration notes
===========================

Sabie-FCA is a hard block that is placed beside an embedded-FPGA region, with its north edge against the mesh stop
and its south edge toward the fabric. The SoC carries eight of these tiles, two beside each fabric region. This note
gives what the SoC must provide and what it can rely on when it places and connects the block. The pins, messages
and registers themselves are specified in *Sabie-FCA interface specification*.

This note covers two releases of the block. Release 1.0 is commit 6f38c04. Run ``clean-rebuild`` built that commit
from an empty build folder with one ``make signoff``, which gave SIGNOFF PASS, and ``signoff --release`` then passed
on its layout. The hand-off views of release 1.0 come from that run, and its layout is byte for byte that of the
earlier run ``eco-guides``. Release 1.1 is revision 2 of the block, made by the functional ECO ``swfence`` on
release 1.0's layout. It adds a software fence and corrects nine cases that release 1.0 does not meet
(*Sabie-FCA interface specification*, section "Revisions"). Every figure below is that of release 1.0 and names the
run that made it. The figures of release 1.1 are given in the README's section "Release 1.1" with the run that made
them.


Outline and orientation
-----------------------

The die is 258.660 x 199.530 um (51,610 um2), a 1.3:1 rectangle, with the core 1.080 um inside each edge
(256.500 x 197.370 um). The outline was derived from the synthesized netlist at 54% starting utilization and has
been fixed since RTL freeze. In run ``clean-rebuild`` the block held 97,093 standard cells of 16,131 um2 and ten
SRAM macros of 14,348 um2.

Inside, port 0 takes the west half and port 1 the east half as its mirror image, each with its mesh interface under
the north edge and its fabric FIFOs along the south edge. The register block takes a centre column down to the south
edge. The pins follow the logic they serve, so the edges have fixed roles:

=====  ========================================  ==================================================================
Edge   Faces                                     Pins
=====  ========================================  ==================================================================
north  the mesh stop                             both mesh links, port 0 over the west half and port 1 over the east
south  the fabric region                         both fabric ports, with the register channels in the middle
west   register interconnect, clocks and test    register port, clocks, resets and scan
east   anything                                  none
=====  ========================================  ==================================================================

The block may be placed in orientation R0 or mirrored about its vertical axis (MY), and in no other.

* MY keeps the mesh on the north edge and the fabric on the south edge. It moves the west pins to the east edge and
  port 0 into the east half. The bump grid is symmetric under MY, because it is centred on the die and has an odd
  number of columns, so every bump keeps its rail. The same LEF, Liberty and GDS serve both orientations. Note that
  the die is not a whole number of M5 tracks wide (5,388.75 pitches of 0.048 um), so a mirrored instance needs its
  origin on a different track phase from an R0 instance for its north and south pins to land on the top's M5 tracks.
* MX and R180 are not allowed. They would put the mesh pins on the south edge, and because the bump grid has an
  even number of rows, every bump would change from VDD to VSS or back.
* R90 and R270 are not allowed. Every ASAP7 metal layer has one routing direction (M4, M6 and M8 horizontal, M5, M7
  and M9 vertical), and a turned block would have its pins, its straps and its macros' M4 pins across those
  directions.

Two tiles beside one fabric region can therefore be placed as an R0 and an MY instance, with their register, clock
and scan pins either facing each other or facing away.


Pins
----

Signal pins are placed by the floorplan script, spread evenly over their stretch of edge on the layer's track grid,
and marked FIRM so that no later step moves them. North and south pins are M5 shapes of 0.024 x 0.5 um, and west
pins are M4 shapes of 0.5 x 0.024 um. The CI check of the placed design holds every pin to its edge and half (the
``fabr_`` pins below the register block, between the inner ends of the two data macro rows) and every signal pin
to M7 or below. Coordinates are in the block's frame at R0, from the south-west corner of the die, and give
the first and last pin of each group.

===============================================  =====  =====  =====  =========  ==========================
Interface                                        Edge   Layer  Count  Pitch um   Stretch um
===============================================  =====  =====  =====  =========  ==========================
``mesh0_``                                       north  M5     300    0.384      x 7.788 to 122.604
``mesh1_``                                       north  M5     300    0.384      x 136.044 to 250.860
``fab0_``                                        south  M5     357    0.288      x 5.148 to 107.676
``fabr_``                                        south  M5     122    0.240      x 114.828 to 143.868
``fab1_``                                        south  M5     357    0.288      x 150.972 to 253.500
clocks, resets, ``scan_en``, ``scan_in``,        west   M4     39     0.336      y 184.140 to 196.908
``scan_out``
``reg_``                                         west   M4     85     0.432      y 3.468 to 39.756
none                                             east          0
``VDD``, ``VSS``                                 face   M9     20     50.0       bump pads (`Power grid and bumps`_)
===============================================  =====  =====  =====  =========  ==========================

Within a group each bus runs from bit 0 up. Port 0's groups start at their west end and port 1's at their east end,
which makes the two ports mirror images. A mesh link runs ``rx_credit``, ``rx_valid``, ``rx_vc``, ``rx_head``,
``rx_data``, ``tx_data``, ``tx_head``, ``tx_vc``, ``tx_valid``, ``tx_credit``. A fabric port runs ``req_valid``,
``req_op``, ``req_id``, ``req_addr``, ``req_data``, ``req_mask``, ``req_parity``, ``req_ready``, then ``rsp_valid``,
``rsp_type``, ``rsp_flush``, ``rsp_id``, ``rsp_addr``, ``rsp_data``. The ``fabr_`` pins run down, up and reply
channels from west to east, each in the order of the interface specification's port table. On the west edge the
upper group lies above port 0's tag macro and runs from ``clk_sys`` at the bottom through the other clocks, the
resets, ``scan_en``, ``scan_in`` and ``scan_out`` to the top. The register port group lies below port 0's data macro
row and runs ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_err``,
``reg_irq`` from the bottom.

Signals are routed on M2 to M7. M8 and M9 carry power only, and the block's straps run on both over the whole core,
so the top must route no signal across the block on those layers.


Power grid and bumps
--------------------

The tile is fed from 20 bumps directly over it, on a 50 um grid centred on the die, with VDD and VSS alternating in
both directions. Each bump has a 20 um square pad on M9 that lies wholly on the die, and the block's supply pins are
the parts of its rail's M9 straps that the pad covers. The SoC's bump map must put a bump of the right rail on
every pad, which means the die centre sits on a bump column and midway between two bump rows of the SoC's grid.

Bump centres and rails, at R0:

============  =========  =========  ==========  ==========  ==========
y (um)        x 29.330   x 79.330   x 129.330   x 179.330   x 229.330
============  =========  =========  ==========  ==========  ==========
174.765       VSS        VDD        VSS         VDD         VSS
124.765       VDD        VSS        VDD         VSS         VDD
74.765        VSS        VDD        VSS         VDD         VSS
24.765        VDD        VSS        VDD         VSS         VDD
============  =========  =========  ==========  ==========  ==========

Below the pads the block has a complete grid, and the top joins it only at the pads. The M8/M9 mesh is wide
because the tile draws about 2.3 W/mm2, and over 3 W/mm2 above the data macro rows (estimate, *Sabie-FCA design*,
section "IR budget"). Each strap layer carries VDD and VSS straps side by side, and the pitch is that of one
rail.

=====  ==========  =========  ========================  =========  ========================================
Layer  Direction   Width um   Spacing VDD to VSS um     Pitch um   Offset from the core edge um
=====  ==========  =========  ========================  =========  ========================================
M9     vertical    1.6        3.4                       10.0       2.0
M8     horizontal  1.6        3.4                       10.0       2.0
M7     vertical    0.544      0.224                     5.4        1.0
M6     horizontal  0.288      0.096                     5.4        0.513
M5     vertical    0.12       0.072                     5.4        0.3
=====  ==========  =========  ========================  =========  ========================================

M1 and M2 carry 0.018 um rails along the cell rows. Over the data macros the M5 straps are four times as dense
(1.35 um), and over the tag macros twice (2.7 um), joined to the macros' M4 supply pins.

The static IR drop limit of the tile is 3% per rail at 1.25 times full-load power. Static drop is linear in the
current, so the limit is 2.4% at the workload's power, measured from the M9 pads down to the cells with every SRAM
counted as enabled (7 mW per 256x128, 5 mW per 64x256). The tile is planned to use that whole budget, because it
sits directly under its own bumps. If the SoC puts any grid, redistribution layer or shared strap between the bumps
and these pads, the drop there must come out of the same 3%. The SoC then gets only what the tile's signed-off
figure leaves, and the split has to be agreed before the tile's grid is frozen.

In run ``clean-rebuild`` the sign-off IR check read a worst static drop of 1.33% (9.3 mV) on VDD and 1.25%
(8.7 mV) on VSS at the workload's power, against the 2.4% limit, so the block uses a little over half of its own
budget. The drop rests on SRAM power that is an estimate, so it is an estimate too. Sign-off's power check read
99.4 mW on the same workload (`Power reports`_), which is about 142 mA at 0.70 V, or about 14 mA for each VDD bump
(estimate).


Clocks
------

============  ===============================================  ================  =======================================
Clock         Functional                                       Scan shift        Source
============  ===============================================  ================  =======================================
``clk_sys``   1.000 GHz                                        100 MHz           memory controller clock (8,000 MT/s
                                                                                 LPDDR5X over eight), shared with the
                                                                                 mesh stop
``clk_fab``   350 MHz at most, any lower frequency             100 MHz           the fabric region's clock
``clk_reg``   200 MHz                                          100 MHz           register interconnect
============  ===============================================  ================  =======================================

``clk_sys`` is the memory controller's clock, and the mesh stop runs on the same clock, so the mesh link needs no
crossing inside the tile. ``clk_sys`` must be the same clock as the mesh stop's, with no divider or phase change
between them. ``clk_fab`` and ``clk_reg`` are asynchronous to ``clk_sys`` and to each other, and the tile needs no phase
relation between them. Every crossing inside is a two-flop synchronizer, a Gray-coded FIFO pointer or a toggle
handshake, bounded in the constraints by one ``clk_sys`` period. ``clk_reg`` must stay slower than ``clk_sys``,
which the reset synchronizers need (*Sabie-FCA verification*, section "Testbench"). The testbench runs ``clk_fab``
from 350 MHz down to 20 MHz and changes its period within a run.

``clk_fab`` may be stopped only while ``rst_fab_n`` is asserted, and it must run for the reset's last two cycles. A
stopped fabric clock with the fabric out of reset leaves requests and soft-register accesses waiting, and the latter
then time out and fence.

All three clock pins are on the west edge. The ``clk_sys`` trunk runs about 129 um from its pin to root clock gates
near the die centre, and the tree is padded so that every register of one clock sees about the same latency. In run
``clean-rebuild`` the mean ``clk_sys`` latency from the pin to the 606 port registers was 530.8 ps at the slow
corner, 388.8 ps at the typical and 312.3 ps at the fast corner, with every port register within 27.9 ps of it. The port budgets below count from that
mean arrival (`Port budgets`_).


Resets
------

The three resets are active low, asserted asynchronously and released in any order. Each must last at least two
cycles of its clock with that clock running. Each domain is put in reset as soon as the pin falls, but most of its
registers are reset on a clock edge, and one that falls close to the pin's fall is reset only on the next edge.
``rst_sys_n`` needs longer at power-up, as given below. The SoC needs no reset synchronizer for them.

==============  =================================  ====================================================================
Reset           Asserted by the SoC                Comes back with
==============  =================================  ====================================================================
``rst_sys_n``   power-up, system reset             tag sweep of 64 ``clk_sys`` cycles, then every register at its
                                                   reset value and both ports disabled
``rst_fab_n``   fabric reconfiguration             fabric FIFOs empty, shadow FIFOs and credits at reset, plain
                                                   registers kept, fence kept
``rst_reg_n``   register interconnect reset        register front end idle, the access in flight abandoned
==============  =================================  ====================================================================

``rst_sys_n`` resets the whole tile in every domain, so the mesh stop and the home must be reset with it. Each of
the other two may be asserted alone at any time, also in mid-traffic. The cache goes on answering snoops through a
fabric or register reset.

At power-up all three resets are asserted while the clocks start. ``rst_fab_n`` and ``rst_reg_n`` are released once
each has seen two cycles of its clock, as at any other time. ``rst_sys_n`` stays asserted until ``clk_fab`` and
``clk_reg`` have each had four rising edges after the third rising edge of ``clk_sys``. The reset bridges into
``clk_fab`` and ``clk_reg`` and the reset handshakes of the fabric FIFOs start from an unknown state, and their
echoes must come back before the system reset ends. With a shorter ``rst_sys_n`` a gate-level simulation of the SoC
sees the tile's control outputs unknown from then on. With ``clk_fab`` at
20 MHz the hold is at most 203 ns, and with ``clk_fab`` at 350 MHz ``clk_reg`` sets it at no more than 23 ns.

A typical bring-up, after the resets are released, is this:

#. Write HOME_NODE, TIMEOUT and IRQ_MASK.
#. Fill the TLB of each port that will use virtual addresses (TLB_INDEX, TLB_VPN, then TLB_PPN).
#. Write the plain registers the accelerator needs.
#. Write CTRL to enable the ports, with invalidation forwarding on when the fabric has a soft cache, and with the
   TLB on where the accelerator uses virtual addresses.

For a fabric reconfiguration in revision 2, software first fences the tile (FENCE = 0x2) and then disables the
ports in CTRL, and the SoC holds ``rst_fab_n`` asserted while the fabric is reprogrammed. Once the fabric is out of
reset, software clears the fence (FENCE = 0x1), writes the plain registers again (the tile keeps their values but the
fabric's copies are lost) and enables the ports. A fabric region is parked in the same way. The software fence is
needed because CTRL does not stop soft-register accesses. A soft access that reaches a fabric in the middle of
reprogramming waits out TIMEOUT, fences the tile with ERROR 4 and sets "stale reply outstanding", which stays until
the fabric is reset. While the tile is fenced, such an access returns code 2 at once and leaves no state behind. A
driver that gets code 2 and reads ERROR 7 should leave the fence in place, because the reconfiguration clears it.

Release 1.0 has no software fence, and a write of FENCE with bit 1 set has no effect there. Its software disables the
ports in CTRL, reprograms the fabric under ``rst_fab_n`` as above, clears a fence if there is one, writes the plain
registers again and enables the ports. It must not start a soft-register access from the time the ports are disabled
until the fabric is out of reset.


Port budgets
------------

Every mesh and fabric input is registered at the pin and every such output comes from a register, so no mesh or
fabric port path passes through an SRAM. The budgets below are the input and output delays that the block's
constraints set, in both modes. They count from the mean arrival of the clock at the tile's own registers, not from
the clock pin, so they assume that the registers on the other side are clocked at the same moment, as a balanced
tree at the top gives. The minimum delay is 0 on every port, so the outside may change an input right at the clock
edge.

========================================  ===========  ================================  =========
Interface                                 Clock        ``func``, input and output delay  ``shift``
========================================  ===========  ================================  =========
mesh (``mesh0_``, ``mesh1_``)             ``clk_sys``  400 ps                            3,000 ps
fabric (``fab0_``, ``fab1_``, ``fabr_``)  ``clk_fab``  1,400 ps                          3,000 ps
register port (``reg_``)                  ``clk_reg``  2,000 ps                          3,000 ps
``rst_sys_n``                             ``clk_sys``  300 ps, input                     3,000 ps
``rst_fab_n``                             ``clk_fab``  857 ps, input                     3,000 ps
``rst_reg_n``                             ``clk_reg``  1,500 ps, input                   3,000 ps
``scan_en``                               ``clk_sys``  held at 0                         3,000 ps
scan chains 0 to 11                       ``clk_sys``  300 ps                            3,000 ps
scan chains 12 to 14                      ``clk_fab``  857 ps                            3,000 ps
scan chain 15                             ``clk_reg``  1,500 ps                          3,000 ps
========================================  ===========  ================================  =========

The resets, ``scan_en`` and the scan pins get 30% of their clock's period in ``func``, and in ``shift`` every port
gets 30% of the 10 ns period. A reset input reaches only the set pins of the reset synchronizers, and through
them the registers of the clock that each synchronizer resets. It is timed to them by a bound of one
period of the capture clock after its arrival at the pin.

Every input, clock pins included, is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The Liberty
views leave the driving cell out of their arcs, so the top's drivers apply. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps, with 5% derate on cells and nets and 10% on the SRAMs. For the SoC this means a
mesh input must be valid at the pin 400 ps after the clock edge at the latest, so the mesh stop's clock-to-output
and the wire to the tile must fit in 400 ps. A mesh output is valid at the pin 400 ps before the next edge, which
is what the wire to the mesh stop and its register's setup may take.


Mesh stop
---------

The tile assumes the following of the mesh stop and the home.

* It shares ``clk_sys`` and ``rst_sys_n`` with the tile and is placed against the north edge, meeting the 400 ps
  input and output delays of the mesh pins.
* It sends no flit before the third ``clk_sys`` cycle after ``rst_sys_n`` rises. The tile's own reset ends
  two cycles after the pin, and a flit that comes earlier is lost with its credit.
* After reset the mesh holds 2 VC1 credits and 8 VC2 credits for each port's rx buffers, and the tile holds 4 VC0
  and 4 VC2 credits, so the mesh stop must have at least 4 flit slots on each of VC0 and VC2 for each port.
* It does not send VC0 to the tile, it keeps messages of one VC in order between two nodes, and it always drains
  VC2.
* The home handles one transaction per line at a time and finishes it (all acks, or the owner's answer) before
  ordering the next request for that line.
* The home answers a GETM from a tile that is still a sharer with UPG_ACK and otherwise with DATA_M, forwards only
  to the owner, answers every PUT with PUT_ACK (a stale one too) and echoes the transaction id.

Each port's home node is set in HOME_NODE.


Fabric
------

The tile assumes the following of the fabric.

* ``clk_fab`` is at most 350 MHz, and the fabric logic meets the 1.4 ns input and output delays of the fabric pins.
* The fabric takes one message in every cycle of ``fabN_rsp_valid`` and ``fabr_down_valid``, since there is no ready
  on these channels.
* The soft cache, if there is one, is write-through and sends no acknowledgements. It acts on messages in the order
  received, and it invalidates all its lines when it receives "invalidate all" and before it acts on any message
  with ``fabN_rsp_flush`` high. Invalidations carry the virtual line address (VPN and set index), which a virtually
  indexed and tagged soft cache matches directly.
* Requests carry parity. Up-channel messages are sent only with credit, and soft-register replies echo the sequence
  bit. A broken rule fences the tile, and software must clear it.
* After a reset the fabric sends nothing on the up and reply channels before the first cycle with
  ``fabN_req_ready`` high, because the tile would drop the message and the credit it took. The register channels are
  out of reset at most 9 ``clk_fab`` cycles after ``rst_fab_n`` rises and 14 after ``rst_sys_n`` (for a reset that
  finds them out of reset), and ``fabN_req_ready`` rises no later. Until then register accesses behave as during the
  reset.
* Ids are the fabric's own. Responses to different lines can come back in any order, so two outstanding requests
  with one id can be told apart only by their lines.

After reset both ports are disabled, and every request is answered with an error response until software enables the
port.


Register port and drivers
-------------------------

The register port is a four-phase handshake in ``clk_reg`` with one access in flight, and it meets input and output
delays of 2.0 ns. An access that needs no waiting is acknowledged about five ``clk_reg`` cycles after ``reg_req``
rises (estimate). TO_CPU reads of an empty FIFO, TO_FABRIC writes without credit and every soft-register access can
wait for up to TIMEOUT ``clk_sys`` cycles (1,024 after reset). ``reg_irq`` is a level in ``clk_reg``.

A driver handles the error codes as follows.

=====  ===========================================================================================================
Code   Driver action
=====  ===========================================================================================================
1, 6   software fault, not retried
2      the tile is fenced. Read ERROR, cure the cause (often by resetting the fabric) and write FENCE = 1
3      timeout. After a soft-register timeout the tile is also fenced (ERROR 4)
4      a page fault is pending. Run the fault handler, then repeat the access
5      a timed-out soft access's reply has not come back. Wait, or reset the fabric
=====  ===========================================================================================================

The page-fault handler runs on the same register port as the access that was refused. For port N it reads FAULT_VA
and FAULT_INFO, writes the TLB entry (TLB_INDEX, TLB_VPN, TLB_PPN) and writes FAULT_CMD with 1 to retry, or with 2
to abort when the access is not allowed. The accelerator then gets an error response for the aborted request. After
the handler, the driver repeats the access that returned code 4. A FIFO access simply runs again. A soft-register
access had already been sent, so the repeat must use the same address and direction, and it collects the reply.
Until it does, every other soft-register access returns code 4. For example, a read of soft register 0x8010 that
returns code 4 is followed by the handler and then by another read of 0x8010, which returns the accelerator's
answer.


Scan and test modes
-------------------

The tile has full scan. Every flop is a scan flop, and the 16 chains are stitched after placement, each within one
clock domain and ordered by clock branch and location. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, with a
BUFx4 at each scan pin, and no chain ends on the first stage of a synchronizer.

=====  ===================================  ===========  =====  =============
Chain  Pins                                 Clock        Flops  Polarity
=====  ===================================  ===========  =====  =============
0      ``scan_in[0]``, ``scan_out[0]``      ``clk_sys``  1,668  non-inverting
1      ``scan_in[1]``, ``scan_out[1]``      ``clk_sys``  1,622  non-inverting
2      ``scan_in[2]``, ``scan_out[2]``      ``clk_sys``  1,623  inverting
3      ``scan_in[3]``, ``scan_out[3]``      ``clk_sys``  1,623  inverting
4      ``scan_in[4]``, ``scan_out[4]``      ``clk_sys``  1,622  non-inverting
5      ``scan_in[5]``, ``scan_out[5]``      ``clk_sys``  1,623  inverting
6      ``scan_in[6]``, ``scan_out[6]``      ``clk_sys``  1,623  inverting
7      ``scan_in[7]``, ``scan_out[7]``      ``clk_sys``  1,622  non-inverting
8      ``scan_in[8]``, ``scan_out[8]``      ``clk_sys``  1,623  inverting
9      ``scan_in[9]``, ``scan_out[9]``      ``clk_sys``  1,623  inverting
10     ``scan_in[10]``, ``scan_out[10]``    ``clk_sys``  1,622  non-inverting
11     ``scan_in[11]``, ``scan_out[11]``    ``clk_sys``  1,623  inverting
12     ``scan_in[12]``, ``scan_out[12]``    ``clk_fab``  1,464  non-inverting
13     ``scan_in[13]``, ``scan_out[13]``    ``clk_fab``  1,423  inverting
14     ``scan_in[14]``, ``scan_out[14]``    ``clk_fab``  1,422  non-inverting
15     ``scan_in[15]``, ``scan_out[15]``    ``clk_reg``     92  non-inverting
=====  ===================================  ===========  =====  =============

The lengths and polarities are those that the flush test traced on the final netlist of run ``clean-rebuild``
(``scripts/scan_flush.py``): 19,517 flops on ``clk_sys``, 4,309 on ``clk_fab`` and 92 on ``clk_reg``, 23,918 in
all. Each domain is cut into chains of nearly even length at flop or synchronizer-pair boundaries. Each flop's
inverted output drives the next scan input, so a chain may invert: an inverting chain's ``scan_out`` gives the
complement of what entered at ``scan_in``. The tester may also take each chain's length and polarity from the
hand-off netlist.

The tester must set the block up as follows.

==========================  ===========================================  ========================================
Setting                     ``shift``                                    ``func``
==========================  ===========================================  ========================================
``scan_en``                 1                                            0
``clk_sys``, ``clk_fab``,   100 MHz each                                 functional frequencies
``clk_reg``
clock gates                 open (their test enable is ``scan_en``)      as the logic enables them
port budgets                3,000 ps on every port                       as in `Port budgets`_
==========================  ===========================================  ========================================

Only ``func`` and ``shift`` are constrained, and capture at the functional clocks is covered by ``func``. No test
pattern set has been generated, and fault coverage is not measured yet.

The flush test (``scripts/scan_flush.py``) checks the chains on the final netlist. It traces every chain from
``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters, and fails on a broken, forked or looping chain and
on a chain whose flops hang from more than one clock. It then simulates shift on the netlist with all three clocks
on one 100 MHz clock, ``scan_en`` at 1, the resets released and the functional inputs at 0. A 0011 pattern goes in
for the longest chain's length plus 8 cycles, followed by a single 1, and each ``scan_out`` must show the pattern
delayed by its chain's length and inverted where the chain inverts. The simulation has no delays, so shift timing
rests on the ``shift`` mode's timing at sign-off. In run ``full-signoff`` all 16 chains (23,918 flops) flushed with
no mismatch, and again in runs ``eco-reroute``, ``eco-guides`` and ``clean-rebuild``.


Power reports
-------------

The hand-off power reports cover three views, and for each view they give the split into clock tree, registers,
logic and macros, at the typical corner on the final netlist with extracted parasitics. Their macro figures rest on
the fixed SRAM estimates and are estimates.

* Full load is both ports streaming hits and fills, as in the testbench's workload run.
* Partial load is port 0 streaming while port 1 idles.
* Idle is the fabric clock running with no requests and one invalidation per port every 1,000 cycles, which is how
  a parked fabric region looks to the tile.

In run ``clean-rebuild`` the hand-off power report gave these figures (mW, typical corner, extracted layout). The
project's power check (``scripts/power_ratio.py``) measures the same replay without the macros and reads idle at
13.0% and partial load at 57.6% of full load, against limits of 15% and 60%.

==========  ==========  =========  =====  ===================  ======
View        Clock tree  Registers  Logic  Macros (fixed)       Total
==========  ==========  =========  =====  ===================  ======
full load   4.946       3.740      4.031  66.0                 78.717
partial     3.011       2.202      2.111  66.0                 73.324
idle        0.960       0.582      0.109  66.0                 67.651
==========  ==========  =========  =====  ===================  ======

In idle the tag macros were enabled on 0.20% of cycles and the data macros on 0.00% (RTL idle run). The sign-off
power check read 99.4 mW for the whole block on its workload, with the macros at the fakeram Liberty's own figures,
so both totals are estimates.


Hand-off views
--------------

``make handoff`` builds the hand-off views from the final database into ``build/handoff/``, one file per view named
after the block, with a manifest (``sabie_fca_manifest.json``) that names the commit, the run and the database and
gives each file's SHA-256.

=========  ==========================================================================================
View       Contents
=========  ==========================================================================================
GDS        the layout, one top cell (the fakeram macros have no layout in the kit)
LEF        abstract: outline, signal pins (north 600 and south 836 on M5, west 124 on M4),
           obstructions on M1 to M8 over the whole block and on M9 outside the pads, VDD and VSS
           on the M9 pads
Liberty    timing models at the slow, fast and typical corners, each written in a session of its own
netlist    the final Verilog netlist, and a second one with the physical-only cells for LVS at the top
SPEF       extracted parasitics (the kit's extraction rules have one RC model, so one file serves
           every corner)
SDC        the block's constraints for ``func`` and for ``shift``
power      the three views of `Power reports`_
=========  ==========================================================================================

The Liberty models are written from the extracted layout with propagated clocks and without the constraints'
driving cells, so the top's drivers apply. They hold the block's clock latency on the clock pins, so the top must
time them with propagated clocks. They give one clock-to-output per arc, the latest, and the netlist's earliest is
up to 31 ps lower at the slow corner, so hold at the top must be checked with the netlist and its SPEF. The readback
(``flow-handoff-check``) reads the LEF and the models in a two-block top, times the netlist with its SPEF and SDC in
OpenSTA, and holds the models to the netlist within 2 ps on six named ports. In run ``clean-rebuild`` all 50 items
passed. The SRAMs have a typical-only Liberty, to which the constraints add 10% on delay and setup, so every timing
figure through a macro is an estimate. The mesh and fabric arcs start and end at pin registers and pass no macro.


Known limits
------------

In run ``clean-rebuild`` sign-off passed every check, with setup at the slow corner +6.1 ps on the tag write row,
and ``signoff --release`` passed on the same layout; the hand-off views come from that layout.

Other limits that the SoC should know:

* DRC ran on 104 of the die's 520 windows (run ``clean-rebuild``), a sample that sign-off draws.
* Equivalence with the RTL holds with ``scan_en`` at 0 only.
* The SRAM Liberty is typical only, and SRAM power is a fixed estimate (7 mW per 256x128, 5 mW per 64x256). Every
  timing, power and IR figure that includes the macros is an estimate.
* The ``fabr_`` pins stand 5 tracks apart (0.240 um), where the placement script aims at 6.
* Setup and hold pass at every corner with little margin: setup +6.1 ps at the slow corner and hold +2.0 ps at the
  fast corner (run ``clean-rebuild``).

The testbench has known limits, each given with its reason in *Sabie-FCA verification*, section "Limits of the
bench":

* The fabric models do not serve loads from their soft caches, and compare them with the tile only when a run has
  drained and at chosen points.
* The snoop bound is measured only on ports known to be quiet.
* A store with an all-zero mask, or one that rewrites the bytes already there, is accepted in or out of the data
  returned before its ack.
* Stores behind a request stopped by a page fault are never sent to the faulting request's line.
* Macro enables and the tag macro's one access per cycle are not visible at the pins.
* Clock gating shows only as the wake-up cycle of a quiet port, so a port gate that closes late or opens for nothing,
  and the register block's gate, are not checked.
* Both ports have homes of their own, so a line shared by the two ports is not exercised.
* A Verilator 5.046 fault can hide a wrong value in loops of one kind, and the bench avoids it in the one loop found.
* Only ``TLB_ENTRIES`` = 8 is run.
* The victim choice is checked only for what every 4-way tree PLRU gives, not predicted exactly.
* The soft-register timeout is checked about 20 cycles inside and 30 cycles past TIMEOUT, not to the cycle.
* After a ``rst_sys_n`` pulse that no ``clk_fab`` edge sees, the fabric-side pin checks pause for 8 ``clk_fab``
  cycles, and short pulses are applied only with both ports idle.

Three mutants survive, and no check at the pins can catch them (*Sabie-FCA verification*, section "Mutants"). In
``fca_cache_pipe`` an error request that waits for a full tag write buffer changes only the timing of responses. In
``fca_reset_bridge`` a shorter echo count releases the ``clk_fab`` side of a system reset about one ``clk_fab``
cycle earlier. In ``fca_dc_fifo`` a reply pushed while the FIFO's reset request waits is cleared before it can
be read.
