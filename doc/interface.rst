Sabie-FCA interface specification
=================================

Sabie-FCA sits between an embedded-FPGA region and the SoC mesh. It has two memory ports (0 and 1) and one register
block. Each memory port is a 16 KB, 4-way proxy cache with 64-byte lines that takes part in the mesh's directory
MESI protocol as a private write-back cache. Accelerators in the fabric reach it through a request port with a fully
associative TLB, and a write-through soft cache in the fabric stays coherent through the invalidations that the port
forwards to it. The register block gives the SoC a four-phase register port into shadow registers and into soft
registers in the fabric, and it fences a fabric that breaks the rules while the caches keep answering snoops. The
behaviour follows "Duet: Creating Harmony between Processors and Embedded FPGAs", sections II-B to II-F.

This document gives what is seen at the pins and in the registers of revision 2 of the block (release 1.1), and
`Revisions`_ lists how revision 1 (release 1.0) differs. N in a signal name is the port number. The internals are
described in *Sabie-FCA design*.


Clocks and pins
---------------

The three clocks are asynchronous to each other.

============  ======================================  =================================================
Clock         Period                                  Serves
============  ======================================  =================================================
``clk_sys``   1.000 ns                                mesh links, caches, TLBs, shadow registers
``clk_fab``   2.857 ns or longer (350 MHz at most)    fabric request and response ports, ``fabr_`` pins
``clk_reg``   5.000 ns                                register port
============  ======================================  =================================================

Every mesh and fabric input is registered at the pin, and every output comes from a register. An output pin register
loads only when a message is sent, and in a cycle with ``*_valid`` low the other outputs still show the previous
message. A reset that reaches these outputs sets them to 0 at the first edge of their own clock after its pin falls,
so that the second edge samples 0, and they stay 0 until the first message after the reset. This holds for ``rst_sys_n`` in all three domains. Each
domain's reset is asserted as soon as its pin falls and released two edges of its own clock after the pin rises, so a
reset of the minimum two cycles has cleared the pin registers and ``fabN_req_ready`` before it ends.


Ports
-----

===========================================  ===  =====  =======  ===============================================================================
Port                                         Dir  Width  Clock    Use
===========================================  ===  =====  =======  ===============================================================================
``clk_sys``, ``clk_fab``, ``clk_reg``        in   1               clocks
``rst_sys_n``, ``rst_fab_n``, ``rst_reg_n``  in   1               active low, asserted asynchronously, at least 2 cycles of its clock
``scan_en``                                  in   1               0 in functional mode
``scan_in``                                  in   16              scan chain inputs (unused in RTL, chains are inserted in the layout)
``scan_out``                                 out  16              scan chain outputs (0 in RTL)
``reg_req``, ``reg_we``                      in   1      clk_reg  four-phase request, 1 for a write
``reg_addr``                                 in   16     clk_reg  byte address, bits [1:0] ignored
``reg_wdata``                                in   32     clk_reg  write data
``reg_ack``, ``reg_err``                     out  1      clk_reg  acknowledge, error
``reg_rdata``                                out  32     clk_reg  read data, or the error code when ``reg_err`` is high
``reg_irq``                                  out  1      clk_reg  interrupt, level
``meshN_rx_valid``                           in   1      clk_sys  flit from the mesh
``meshN_rx_vc``                              in   2      clk_sys  1 or 2 (the mesh does not send VC0 to the tile)
``meshN_rx_head``                            in   16     clk_sys  flit head
``meshN_rx_data``                            in   128    clk_sys  flit payload
``meshN_rx_credit``                          out  3      clk_sys  one-cycle pulse per freed rx slot, bit = VC, bit 0 is not used
``meshN_tx_valid``                           out  1      clk_sys  flit to the mesh
``meshN_tx_vc``                              out  2      clk_sys  0 or 2
``meshN_tx_head``                            out  16     clk_sys  flit head
``meshN_tx_data``                            out  128    clk_sys  flit payload
``meshN_tx_credit``                          in   3      clk_sys  one-cycle pulse per credit returned by the mesh, bit = VC, bit 1 is not used
``fabN_req_valid``                           in   1      clk_fab  request
``fabN_req_ready``                           out  1      clk_fab  a request is taken at a rising ``clk_fab`` edge with valid and ready high
``fabN_req_op``                              in   1      clk_fab  0 load, 1 store
``fabN_req_id``                              in   4      clk_fab  returned with the response
``fabN_req_addr``                            in   35     clk_fab  virtual address [38:4] of a 16-byte beat
``fabN_req_data``                            in   128    clk_fab  store data, byte i is ``data[8i+7:8i]``
``fabN_req_mask``                            in   16     clk_fab  store byte enables
``fabN_req_parity``                          in   1      clk_fab  even parity over op, id, addr, data, mask and this bit
``fabN_rsp_valid``                           out  1      clk_fab  one message per cycle, no ready
``fabN_rsp_type``                            out  3      clk_fab  message type (table below)
``fabN_rsp_flush``                           out  1      clk_fab  invalidate the whole soft cache before acting on this message
``fabN_rsp_id``                              out  4      clk_fab  the request's id, 0 for invalidations
``fabN_rsp_addr``                            out  33     clk_fab  virtual line address [38:6]
``fabN_rsp_data``                            out  128    clk_fab  the beat of a load, 0 otherwise
``fabr_down_valid``                          out  1      clk_fab  register channel to the fabric, one message per cycle, no ready
``fabr_down_type``                           out  3      clk_fab  message type (table below)
``fabr_down_addr``                           out  13     clk_fab  register index, FIFO index or soft-register word address
``fabr_down_data``                           out  32     clk_fab  write data, 0 for reads and credits
``fabr_down_seq``                            out  1      clk_fab  sequence bit of soft-register accesses, 0 otherwise
``fabr_up_valid``                            in   1      clk_fab  message from the fabric, sent only with credit
``fabr_up_type``                             in   2      clk_fab  message type (table below)
``fabr_up_index``                            in   1      clk_fab  FIFO 0 or 1
``fabr_up_data``                             in   32     clk_fab  data of a CPU-bound FIFO push
``fabr_up_parity``                           in   1      clk_fab  even parity over type, index, data and this bit
``fabr_reply_valid``                         in   1      clk_fab  soft-register reply
``fabr_reply_seq``                           in   1      clk_fab  sequence bit of the access answered
``fabr_reply_data``                          in   32     clk_fab  read data, ignored for a write
``fabr_reply_parity``                        in   1      clk_fab  even parity over seq, data and this bit
===========================================  ===  =====  =======  ===============================================================================


Mesh link
---------

Each port has a link to the mesh in ``clk_sys``. The mesh stop shares ``clk_sys`` and ``rst_sys_n`` with the tile. A
flit is a 16-bit head beside a 128-bit payload.

=========  ===================================================================================================
Head bits  Field
=========  ===================================================================================================
[15:12]    opcode
[11:6]     node: on tx the destination, which is the port's home node from HOME_NODE, on rx the sender (ignored)
[5:2]      transaction id
[1:0]      beat
=========  ===================================================================================================

======  ========  ============  ==  =====  ====================  ============================
Opcode  Message   Direction     VC  Flits  Transaction id        Payload
======  ========  ============  ==  =====  ====================  ============================
0       GETS      tile to home  0   1      MSHR index 0-3        line address
1       GETM      tile to home  0   1      MSHR index 0-3        line address
2       PUTS      tile to home  0   1      4 (writeback buffer)  line address
3       PUTE      tile to home  0   1      4                     line address
4       PUTM      tile to home  0   5      4                     line address, then beats 0-3
5       INV       home to tile  1   1      home's id             line address
6       FWD_GETS  home to tile  1   1      home's id             line address
7       FWD_GETM  home to tile  1   1      home's id             line address
8       DATA_S    home to tile  2   4      the GET's id          beats 0-3
9       DATA_E    home to tile  2   4      the GET's id          beats 0-3
10      DATA_M    home to tile  2   4      the GET's id          beats 0-3
11      UPG_ACK   home to tile  2   1      the GETM's id         ignored
12      PUT_ACK   home to tile  2   1      4                     ignored
13      INV_ACK   tile to home  2   1      the snoop's id        line address
14      DOWN_ACK  tile to home  2   1      the snoop's id        line address
15      DATA_RSP  tile to home  2   4      the snoop's id        beats 0-3
======  ========  ============  ==  =====  ====================  ============================

A line address is the physical address in ``data[39:6]``, with the other payload bits 0 and beat 0. A data flit
carries one 16-byte beat, and the beat field gives its number. The four data flits of a message come in beat order,
and PUTM puts its address flit (beat 0) ahead of them. A multi-flit message is not interleaved with another message
of the same VC, but messages of different VCs may interleave, and either side may leave idle cycles between the
flits of one message.

The tile answers a snoop according to the state in which it finds the line.

.. list-table:: Snoop answers
   :header-rows: 1
   :widths: 28 24 24 24

   * - Line found in
     - INV
     - FWD_GETS
     - FWD_GETM
   * - M
     - INV_ACK, to I
     - DATA_RSP, to S
     - DATA_RSP, to I
   * - E
     - INV_ACK, to I
     - DOWN_ACK, to S
     - INV_ACK, to I
   * - S
     - INV_ACK, to I
     - DOWN_ACK, stays S
     - INV_ACK, to I
   * - I (stale snoop)
     - INV_ACK
     - DOWN_ACK
     - INV_ACK
   * - writeback buffer, PUTM
     - INV_ACK
     - DATA_RSP
     - DATA_RSP
   * - writeback buffer, PUTS or PUTE
     - INV_ACK
     - DOWN_ACK
     - INV_ACK
   * - MSHR with GETS or GETM outstanding
     - INV_ACK at once (see `Where requests meet`_)
     - parked, answered after the fill
     - parked, answered after the fill

A snoop that meets the writeback buffer leaves the PUT outstanding, and the buffer stays until PUT_ACK. Snoops are
answered whatever the enable and fence state of the port.

Credits work per VC and per direction. A credit is one flit slot.

=========  ==================  ===============================  ===================================================
Direction  VC                  Credits after ``rst_sys_n``      Return
=========  ==================  ===============================  ===================================================
rx         1 (snoops)          mesh holds 2                     tile pulses ``meshN_rx_credit[1]`` per freed slot
rx         2 (responses)       mesh holds 8                     tile pulses ``meshN_rx_credit[2]`` per freed slot
tx         0 (requests, PUTs)  tile holds 4                     mesh pulses ``meshN_tx_credit[0]``
tx         2 (answers)         tile holds 4                     mesh pulses ``meshN_tx_credit[2]``
=========  ==================  ===============================  ===================================================

The tile sends a flit only with a credit. It ignores a pulse on ``meshN_tx_credit[1]``. A flit that the protocol
does not allow (a flit on VC0 or VC3, an opcode on the wrong VC, or a response whose transaction id names nothing
outstanding) is dropped, and its slot is credited back if it took one. Nothing else is specified for such flits.


Fabric request port
-------------------

A request is taken when ``fabN_req_valid`` and ``fabN_req_ready`` are high at a rising ``clk_fab`` edge.
``fabN_req_ready`` is high while the request FIFO (8 entries) has room. It is low during any reset that reaches the
port and until both sides of the FIFO are out of reset.

Requests are taken in order. Each passes the TLB stage, where it is translated (when the TLB is enabled) and
checked, and it is then handed on to the cache and executed. A load returns one load-data message with its 16-byte
beat. A store returns one store ack once its bytes are in the cache with the line in M. A store that misses, or that
finds the line in S, fetches ownership first, and a store always allocates. A store with an all-zero mask is
executed like any other store and changes no byte. For a load, ``req_data`` and ``req_mask`` are ignored.

.. list-table:: Messages to the fabric
   :header-rows: 1
   :widths: 6 18 13 33 30

   * - Type
     - Message
     - ``rsp_id``
     - ``rsp_addr`` [38:6]
     - ``rsp_data``
   * - 0
     - load data
     - request's id
     - request's line
     - the beat
   * - 1
     - store ack
     - request's id
     - request's line
     - 0
   * - 2
     - invalidate line
     - 0
     - stored VPN and set index, ``{vpn[26:0], set[5:0]}``
     - 0
   * - 3
     - invalidate all
     - 0
     - 0
     - 0
   * - 4
     - error
     - request's id (as received)
     - request's line (as received)
     - 0

The fabric must take one message in every ``clk_fab`` cycle in which ``fabN_rsp_valid`` is high, and act on the
messages in the order received. When ``fabN_rsp_flush`` is high, the soft cache must invalidate all its lines before
it acts on that message. On its own store ack, a soft cache that holds the line must update its copy with the stored
bytes or drop the line. Keeping the old copy would return stale data, because the port sends no invalidation for
a line that its own fabric stores to (case M7 of the message model).

Ordering
~~~~~~~~

A request whose line misses takes one of 4 MSHRs and later requests go on (hit under miss). A request to a line that
has an outstanding miss, or that needs an MSHR when none is free, waits, and every request behind it waits too. A
line here is the physical line, and two requests to one virtual line are to the same physical line unless software
changes the mapping between them. So:

* Responses (load data, store ack and error) for the same line come back in request order. An error response is
  sent only after every earlier miss of its port has returned its response.
* Responses for different lines may come back in any order, and the id tells them apart.
* A load returns the line's data as it was when the load executed, with every earlier store to the line included.
* Messages that belong to one request or one snoop come in the order given in `Where requests meet`_.

Translation
~~~~~~~~~~~

With the port's TLB enabled (CTRL), ``req_addr[38:12]`` is the VPN and is looked up in the port's fully associative
TLB of ``TLB_ENTRIES`` entries (8 in this tile). An entry matches when it is valid (V) and its VPN is equal. The
physical address of the beat is ``{PPN, req_addr[11:4]}``. If two valid entries hold the same VPN, the one with the
lower index is used.

With the TLB disabled, the physical address is ``{1'b0, req_addr[38:4]}`` and no fault is raised.

A TLB miss, a load to an entry without R, or a store to an entry without W is a page fault. The request stops in the
TLB stage and later requests of that port wait behind it. The port's fault becomes pending (IRQ_STATUS bit N,
FAULT_INFO[8]), and FAULT_VA and FAULT_INFO capture the VPN, op and id. Software writes the TLB and then FAULT_CMD.
Retry clears the pending bit and translates the request again, which may fault again and capture anew. Abort clears
the pending bit, drops the request and returns an error response with its id and line address.

A TLB write sends no invalidation, so a soft cache can go on holding the old page's data under a remapped VPN.
Before software remaps a VPN that the fabric has used, it has the fabric stop using that VPN and drop its soft-cache
lines of it, or it resets the fabric.

Invalidation forwarding and synonyms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cache line keeps the VPN through which it was last accessed. With invalidation forwarding on (CTRL), every line
that leaves the cache sends "invalidate line" with its stored VPN and set index. A line leaves on INV, on FWD_GETM
and on eviction, and a DATA_S fill that is used once (`Where requests meet`_) counts as leaving. A synonym hit
retires the old virtual line in the same way. A store that finds the line in S through another VPN retires the stored
VPN in the same way before it fetches ownership, and the line takes the store's VPN. A downgrade by FWD_GETS keeps
the line and sends nothing. With forwarding off, nothing is sent.

A hit (load or store) whose stored VPN differs from the request's VPN is a synonym. The port sends "invalidate line"
for the old VPN and set (when forwarding is on), stores the new VPN, and then answers the request. The synonym
invalidation is an ordinary invalidation in an unreserved slot. If none is free, the overflow rule below applies, and
the answer that follows carries ``rsp_flush``.

Response FIFO
~~~~~~~~~~~~~

Responses and invalidations share one dual-clock FIFO of 16 entries per port and reach the fabric in the order the
port pushes them. Every request has its response slot reserved before it is executed, and a response does not wait
for room. Invalidations take free unreserved slots and do not wait either. An invalidation that finds no free
unreserved slot is not pushed. It sets a sticky overflow, and further invalidations are absorbed into it until it is
delivered. The overflow is delivered by whichever comes first:

* The next response pushed (into its reserved slot) carries ``rsp_flush`` = 1.
* An "invalidate all" message is pushed as soon as an unreserved slot is free.

Delivery clears the overflow. Nothing in the cache waits for the fabric.

Errors on the request port
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is checked in the TLB stage when it is handed on to the cache, and it is then not executed and answered by
an error response in these cases:

* The request has bad parity. Parity is checked before translation, so such a request never faults, and it fences
  both ports with ERROR code 1 (port 0) or 2 (port 1).
* The port is disabled in CTRL. Such a request is not translated and never faults. Both ports are disabled after
  ``rst_sys_n``.
* The tile is fenced.
* The request was aborted after a page fault.

Requests already handed on to the cache complete normally.


Register channels to the fabric
-------------------------------

The register block talks to the fabric over three channels in ``clk_fab``. None has a ready signal. The down channel
carries one message per cycle and the fabric must take each.

=====  ==============================  ================================  ===========  =====
Down   Message                         ``addr``                          ``data``     seq
=====  ==============================  ================================  ===========  =====
0      plain register write            register index 0-7                value        0
1      fabric-bound FIFO push          FIFO 0-1                          word         0
2      soft-register read              word address ``reg_addr[14:2]``   0            seq
3      soft-register write             word address ``reg_addr[14:2]``   value        seq
4      CPU-bound FIFO credit           FIFO 0-1                          0            0
5      token credit                    FIFO 0-1                          0            0
=====  ==============================  ================================  ===========  =====

===  =================================  ========================================
Up   Message                            Credit needed
===  =================================  ========================================
0    CPU-bound FIFO push (``data``)     a CPU-bound FIFO credit
1    token push (``data`` ignored)      a token credit
2    fabric-bound FIFO credit return    none
3    not used                           dropped, ERROR 6, fence
===  =================================  ========================================

The reply channel carries ``fabr_reply_seq`` and ``fabr_reply_data`` for soft-register accesses. A soft access
toggles the sequence bit each time one is sent, starting from 0 after ``rst_sys_n`` or ``rst_fab_n``, and the fabric
returns the bit with the reply. A reply with good parity whose bit does not match the pending access, or that comes
with no access pending, is dropped without error.

The fabric starts, after reset, with 8 CPU-bound FIFO credits and 255 token credits for each FIFO index, and the
tile with 8 fabric-bound FIFO credits for each. The register channels leave reset at most 9 ``clk_fab`` cycles after
``rst_fab_n`` rises and 14 after ``rst_sys_n``, for a reset asserted while they are out of reset, and
``fabN_req_ready`` rises no later. Until then register accesses behave as during the reset (`Resets`_). The fabric
must send nothing on the up and reply channels before the first cycle with ``fabN_req_ready`` high, because the tile
drops such a message, together with the credit it took.

A push without credit is a CPU-bound push to a FIFO that already holds 8 words, a token push to a count of 255, or a
fabric-bound credit return that would take the credits above 8. Such a message is dropped and fences with ERROR
code 5. An up message with bad parity is dropped and fences with ERROR code 6. A reply with bad parity is dropped and
fences with ERROR code 3, whether or not an access is pending. While fenced, the up and reply channels are still
received and checked.


Register port
-------------

The register port is a four-phase handshake in ``clk_reg``. The SoC raises ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` stable. The tile raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid for as long as
``reg_ack`` is high. The SoC drops ``reg_req`` and the tile then drops ``reg_ack``. The SoC raises ``reg_req`` again
only after ``reg_ack`` is low, so one access is in flight. A write returns ``reg_rdata`` 0. An access with
``reg_err`` has no effect, and ``reg_rdata`` then holds the error code.

Unlisted addresses are unmapped. Bits not listed read 0 and are ignored on write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 14 7 10 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x5FCA0002
     - constant, 0x5FCA0002 in revision 2 and 0x5FCA0001 in revision 1 (`Revisions`_)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] port 0 enable, [1] port 1 enable, [2] port 0 invalidation forwarding, [3] port 1 invalidation
       forwarding, [4] port 0 TLB enable, [5] port 1 TLB enable
   * - 0x0008
     - HOME_NODE
     - RW
     - 0
     - [5:0] port 0 home node, [13:8] port 1 home node
   * - 0x000C
     - TIMEOUT
     - RW
     - 1024
     - [15:0] limit of a waiting access in ``clk_sys`` cycles
   * - 0x0010
     - IRQ_STATUS
     - R
     - 0
     - [0] port 0 fault pending, [1] port 1 fault pending, [2] fenced
   * - 0x0014
     - IRQ_MASK
     - RW
     - 0
     - [2:0], ``reg_irq`` = OR of (IRQ_STATUS & IRQ_MASK)
   * - 0x0018
     - FENCE
     - RW
     - 0
     - read: [0] fenced, [1] reads 0. Write [0] = 1: clear the fence and ERROR. Write [1] = 1: software fence
       (cause 7). Write [0] and [1] both 1: clear the fence and ERROR, then fence with cause 7. A write of 0 to both
       has no effect
   * - 0x001C
     - ERROR
     - R
     - 0
     - [3:0] first fence cause since the fence was last cleared (table below)
   * - 0x0100 + 0x40*N
     - TLB_INDEX
     - RW
     - 0
     - [4:0] entry index. An index of ``TLB_ENTRIES`` or more selects no entry (writes to the entry are ignored,
       reads give 0)
   * - 0x0104 + 0x40*N
     - TLB_VPN
     - RW
     - 0
     - [26:0] write: VPN held for the next TLB_PPN write. Read: VPN of the entry at TLB_INDEX
   * - 0x0108 + 0x40*N
     - TLB_PPN
     - RW
     - 0
     - [27:0] PPN, [28] R, [29] W, [30] V. A write stores {TLB_VPN, this word} into the entry at TLB_INDEX. A read
       gives that entry's word
   * - 0x010C + 0x40*N
     - FAULT_VA
     - R
     - 0
     - [26:0] VPN of the faulting request
   * - 0x0110 + 0x40*N
     - FAULT_INFO
     - R
     - 0
     - [0] op, [7:4] id, [8] pending
   * - 0x0114 + 0x40*N
     - FAULT_CMD
     - W
     -
     - 1 retry, 2 abort. Other values, and any write while no fault is pending, are ignored
   * - 0x1000 + 4*i, i = 0-7
     - PLAIN[i]
     - RW
     - 0
     - write: stored and sent down (type 0, addr i). Read: the stored value
   * - 0x1040 + 4*j, j = 0-1
     - TO_FABRIC[j]
     - RW
     - 8
     - write: push (type 1, addr j), waits for a credit. Read: credits held (0-8)
   * - 0x1050 + 4*j
     - TO_CPU[j]
     - R
     - empty
     - read: pops one word, waits while empty, then sends one credit down (type 4, addr j)
   * - 0x1060 + 4*j
     - TOKEN[j]
     - R
     - 0 tokens
     - read: takes one token and returns 1 (and sends one token credit, type 5, addr j), or returns 0 when empty
   * - 0x1070 + 4*j
     - TO_CPU_COUNT[j]
     - R
     - 0
     - words held (0-8)
   * - 0x8000-0xFFFF
     - soft registers
     - RW
     -
     - sent to the fabric (type 2 or 3, addr ``reg_addr[14:2]``). The access waits for the reply with its seq

``rst_sys_n`` sets every register to its reset value and clears every TLB entry to 0 (not valid). ``rst_fab_n``
returns the TO_FABRIC credits, the TO_CPU FIFOs and the token counts to their reset values and leaves the plain
registers as they are. Token counts saturate at 255.

``reg_irq`` follows a change of IRQ_STATUS & IRQ_MASK within one ``clk_sys`` cycle and three ``clk_reg`` cycles. A
fault bit clears when FAULT_CMD is written for that port, and the fenced bit when the fence is cleared.

Shadow and soft accesses are kept in order. A plain write or a FIFO push is acknowledged once it is queued on the
down channel, and any later soft access goes down behind it. A write that finds the down channel full waits for
room, which the fabric side makes at one message per cycle, and this wait has no timeout.

Waiting accesses
~~~~~~~~~~~~~~~~

Three kinds of access can wait: a TO_CPU read while its FIFO is empty, a TO_FABRIC write while it holds no credit,
and every soft-register access, which waits for its reply. A wait ends with the result, or after TIMEOUT ``clk_sys``
cycles with ``reg_err`` code 3. The count starts when the access starts waiting in ``clk_sys``, and a TIMEOUT of 0
ends the wait at once. A FIFO access that times out has had no effect and does not fence.

A soft access that times out also fences the tile with ERROR code 4 and sets "stale reply outstanding". Until the
reply with the timed-out access's seq has arrived and been dropped, or the fabric is reset, every soft access
returns ``reg_err`` code 5 without being sent. Clearing the fence does not clear this state.

While a page fault is pending on either port, a waiting access is acknowledged at once with ``reg_err`` code 4
(retry). This covers an access that is waiting when the fault is raised and one that would start waiting while the
fault is pending. The accelerator may need the faulting request before it can answer, and the code lets the driver
run the fault handler on the same register port. A FIFO access has then had no effect. A soft access has already
been sent and is held in ``clk_sys`` with its timeout count stopped while any fault is pending, and the count
resumes where it stopped. The driver repeats the same access (same address and direction, write data ignored) to
collect it:

* If the reply has arrived, the repeat returns it, even while a fault is pending.
* If a fault is still pending, the repeat returns code 4 again.
* Otherwise the repeat waits for the reply under the usual timeout.

Until the held access is collected, every other soft access returns code 4. A fabric reset discards the held access,
and the repeat is then a new access.

Error codes
~~~~~~~~~~~

=====  ===========================  ==================================================================================
Code   Meaning                      When
=====  ===========================  ==================================================================================
1      unmapped address             the address is not in the map
2      fenced                       an access to 0x1000-0x10FF or to a soft register while fenced
3      timeout                      a waiting access reached TIMEOUT, or a soft access ended by a fabric reset
4      retry                        a waiting access while a page fault is pending, or a soft access while another is
                                    held
5      stale reply outstanding      a soft access before the reply of a timed-out access has been dropped
6      operation not allowed        a write to a read-only register (ID, IRQ_STATUS, ERROR, FAULT_VA, FAULT_INFO,
                                    TO_CPU, TOKEN, TO_CPU_COUNT), or a read of FAULT_CMD
=====  ===========================  ==================================================================================

When several apply, the first in this order is returned: 1, 6, the outcome of a held access being collected, 2, 5,
4. Codes 3 and 4 can also end an access while it waits.

=====  ====================================================================
ERROR  Fence cause
=====  ====================================================================
1      request parity, port 0
2      request parity, port 1
3      soft-register reply parity
4      soft-register timeout
5      push without credit
6      up-channel parity, or an up message of type 3
7      software fence (a write of FENCE with bit 1 set)
=====  ====================================================================

Fence
~~~~~

Any of the causes above fences the tile. Causes 1 to 6 are raised by the hardware. Cause 7 is the software fence,
which software raises by writing FENCE with bit 1 set, for example to keep register accesses away from a fabric that
is being reprogrammed. ERROR keeps the first cause until the fence is cleared, and IRQ_STATUS[2] is set. A software
fence of a tile that is already fenced therefore leaves ERROR at the earlier cause. When several causes arise in the
same ``clk_sys`` cycle, ERROR takes the lowest-numbered of them. For example, a parity error of port 0 (cause 1) in
the same cycle as a write of FENCE = 0x2 gives ERROR 1.

While fenced:

* Requests of both ports that are handed on from the TLB stage get error responses. This includes a request that
  entered the stage before the fence was set and is still there, because it was stopped by a page fault and then
  retried with FAULT_CMD, or because it was waiting to be handed on. Requests already handed on complete.
* Accesses to 0x1000-0x10FF and to soft registers return code 2 with no effect. A FIFO access that is waiting when
  the fence is set ends with code 2.
* A soft access that has already been sent goes on waiting for its reply.
* Control and TLB registers work, and the caches answer snoops.

A request that sits in the TLB stage while fenced is not compared again against the TLB until the fence is cleared.
If the fence is cleared before the request is handed on, it is translated as usual.

Writing 1 to FENCE[0] clears the fence and ERROR. It does not clear "stale reply outstanding". A cause that arises in
the same cycle as the clear fences the tile again, and ERROR takes it by the rule above. A write with bits 0 and 1
both set (FENCE = 0x3) is such a case. It clears the fence and ERROR and fences again with cause 7, or with the
lowest-numbered hardware cause of that cycle if there is one.


Resets
------

No port accepts a transfer while the logic behind it is in reset. The first access after a reset ends (for example
``reg_req`` high in the first ``clk_reg`` cycle after ``rst_reg_n`` rises) is held off by the handshake or by
``fabN_req_ready``, and is not lost. ``fabN_req_ready`` is low from the second ``clk_fab`` edge after ``rst_fab_n`` or
``rst_sys_n`` falls until the port can take a request that it then answers, and no message from before a reset is
valid on ``fabN_rsp_*`` or ``fabr_down_*`` after the pin rises. A cycle of a clock that began before the pin fell
counts as before the reset. A ``rst_sys_n`` of 2 ns can fall and rise within one ``clk_fab`` cycle, and a request
or push taken at the end of that cycle is dropped. The mesh link and the up and reply channels have no such
hold-off, so their senders wait instead. The tile's ``clk_sys`` logic leaves reset two cycles after ``rst_sys_n`` rises, and a flit that
is valid on ``meshN_rx_*`` before then is lost with its credit. The mesh stop sends no flit before the third
``clk_sys`` cycle after ``rst_sys_n`` rises. The fabric waits as given in `Register channels to the fabric`_.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - Reset
     - Effect
   * - ``rst_sys_n``
     - The whole tile in every domain, as if all three resets were asserted. The caches are invalidated by a sweep of
       the tag macros (64 ``clk_sys`` cycles after the reset ends) before a port takes a request or processes a
       flit, and flits that arrive during the sweep wait in the rx buffers. MSHRs, queues, TLBs, control and shadow
       registers and both sides of every FIFO are cleared. An access in flight on the register port is abandoned as
       for ``rst_reg_n``. The mesh stop and the home are reset with the tile.
   * - ``rst_fab_n``
     - Both sides of every fabric FIFO (request, response and register channels) are cleared. Messages to the fabric
       are dropped, and requests not yet handed on from the TLB stage are dropped, a request stopped by a page fault
       included. Its fault clears, so FAULT_INFO[8] and IRQ_STATUS bit N read 0, and FAULT_VA and the rest of
       FAULT_INFO keep their values. Requests already handed on finish into the cache, stores included, and their
       responses are dropped. Snoops go on. Shadow FIFOs, token counts and credits return to their reset values, and
       plain registers keep their values. Whether a TO_FABRIC, TO_CPU, TOKEN or TO_CPU_COUNT read that overlaps the
       reset sees its FIFO or count before or after this clear is free. Down messages are dropped until the register
       channels leave reset, as given in `Register channels to the fabric`_. A plain write or FIFO push before then
       is acknowledged and sends nothing. The plain register still takes the value, and a push spends no credit. A
       pending soft access ends with code 3 and no fence, a soft access that starts during the reset returns code 3
       at once, and "stale reply outstanding" clears. The fence and ERROR are kept. ``fabN_req_ready`` and the fabric
       outputs stay low until both sides of each FIFO are out of reset and each side has seen the other's reset end.
   * - ``rst_reg_n``
     - The register front end is reset and ``reg_ack`` and ``reg_irq`` are low. An access in flight is abandoned with
       no acknowledge, and it may or may not have been performed. The ``clk_sys`` side returns to idle before the port
       accepts the next access. An abandoned soft access that was sent and not yet answered sets "stale reply
       outstanding" without a fence or error code. A soft access held after code 4 is kept.


Performance
-----------

=================================================  ==========================================================
Figure                                             Value
=================================================  ==========================================================
requests accepted, per port                        one per ``clk_fab`` cycle, ``clk_fab`` up to 350 MHz
hit beats returned, per port                       one per ``clk_fab`` cycle in a stream of hits
snoop latency                                      at most 8 ``clk_sys`` cycles (6 for an ack and 7 for data
                                                   are planned)
tag sweep after ``rst_sys_n``                      64 ``clk_sys`` cycles
=================================================  ==========================================================

Throughput is counted as hit beats returned by the slower port per 1,000 fabric cycles of an all-hit stream, and the
bound is 1,000. Snoop latency runs from the cycle in which the snoop flit is valid on ``meshN_rx_*`` to the cycle in
which the first flit of its answer is valid on ``meshN_tx_*``. The bound holds at any fabric clock, with no other
traffic on the port, for INV, FWD_GETS and FWD_GETM to a stable line or to one that its MSHR or the writeback buffer
can answer at once. A forward parked in an MSHR is outside the bound.


Where requests meet
-------------------

The table gives, for each case where two requests meet on one address or resource, the outcome or that the order is
free. Stage A is the port's arbiter, where snoops, fills, follow-ups and fabric requests take turns in that
priority. "Forwarding on" means the port's invalidation forwarding bit in CTRL.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - INV before the DATA_S of the tile's GETS
     - INV_ACK is sent at once. DATA_S is used once for the load that missed and is not installed, and the line stays
       I. The fabric gets the load data followed by "invalidate line" for that line (forwarding on).
   * - INV before the DATA_E or DATA_M of the tile's GET
     - INV_ACK is sent at once, and the INV concerns an older copy. DATA_E and DATA_M are always installed, and the
       request completes as usual.
   * - INV to an S line whose upgrade GETM is outstanding
     - INV_ACK is sent at once, the S copy is dropped and "invalidate line" is sent (forwarding on). The MSHR then
       waits for DATA_M, installs the line in M, merges the store and sends the store ack.
   * - FWD before the DATA_E, DATA_M or UPG_ACK of the tile's own GET
     - The forward is parked in the MSHR and its rx slot is credited back at once. After the fill and the request
       waiting on it, whose load data or store ack goes to the fabric first, the forward is answered by the snoop
       table. A FWD_GETM then sends "invalidate line" (forwarding on), and a FWD_GETS leaves the line in S.
   * - Store against a snoop to the same line
     - The order of the two at stage A decides, and a snoop wins A when both are ready in one cycle. If the store
       passed A first, the snoop's answer carries the store's bytes and the fabric gets the store ack before the
       line's invalidation. If the snoop passed first, the store finds the line in S or I and fetches ownership.
   * - Two stores to one beat
     - The later store's bytes replace the earlier ones where both masks are set. Both acks come in request order.
   * - Load after a store to one beat
     - The load returns the beat with the store's bytes. The store ack comes before the load data. A load before a
       store returns the old bytes.
   * - Synonym hit, load
     - "invalidate line" for the stored VPN and set (forwarding on), then the load data. The stored VPN becomes the
       load's.
   * - Synonym hit, store
     - "invalidate line" for the stored VPN and set (forwarding on), then the store ack. The stored VPN becomes the
       store's.
   * - Eviction against a snoop
     - The victim goes to the writeback buffer with PUTS, PUTE or PUTM and sends "invalidate line" (forwarding on). A
       snoop is answered from the cache if it passed A before the eviction, or from the writeback buffer after it,
       with the same answer in both cases. The PUT stays outstanding until PUT_ACK.
   * - Request to a line in the writeback buffer
     - The request waits until PUT_ACK frees the buffer, and then misses as usual. Requests behind it wait too.
   * - Two requests to one line
     - If the first misses, the second waits (with every request behind it) until the fill is complete, and then
       executes, usually as a hit. Responses come in request order.
   * - Fence against requests in flight
     - Requests handed on from the TLB stage after the fence get error responses, and those handed on before
       complete. Which requests in the request FIFO fall on each side is free, and every request gets exactly one
       response.
   * - CTRL write against requests in flight
     - Enable and TLB-enable changes apply to requests handed on from the TLB stage after the write is performed (it
       is performed before ``reg_ack`` rises). A forwarding change applies to lines that leave after the write.
       HOME_NODE is used for every flit sent after it is written and is meant to be set before the port is enabled.
   * - TLB write against a request in translation
     - A request uses one consistent entry, the old one or the new one, never a mix. A request whose lookup starts
       after the write is performed uses the new entry, and a request stopped by a fault and retried after the write
       uses the new table. For a request already in lookup the choice is free.
   * - Page fault against a waiting register access
     - The access ends at once with code 4 (`Waiting accesses`_). A FIFO access has had no effect. A soft access is
       held with its timeout stopped and is collected by repeating it.
   * - Fence against a waiting register access
     - A waiting FIFO access ends with code 2 and no effect. A soft access that was sent goes on waiting for its
       reply.
   * - CPU-bound FIFO read against a fabric push
     - A read of a non-empty FIFO pops the oldest word, and a push that arrives in the same cycle goes behind it. A
       read of an empty FIFO waits and returns the first word pushed. Whether TO_CPU_COUNT counts a push that is still
       crossing is free. Each pop sends one credit down after it.
   * - TO_FABRIC write against a credit return
     - A push with a credit held takes it and is queued at once. A push with none waits until a credit return
       arrives. Whether a read of TO_FABRIC counts a return that is still crossing is free.
   * - TOKEN read against a token push
     - A read takes a token if the count is above 0 and returns 0 otherwise. Whether it sees a push that is still
       crossing is free.
   * - Invalidation overflow against responses
     - The next response pushed carries ``rsp_flush`` = 1, or an "invalidate all" is pushed
       first if an unreserved slot frees sooner. Invalidations raised before delivery are absorbed into it. A load
       data with ``rsp_flush`` is installed after the flush.
   * - ``rst_sys_n`` alone
     - Everything restarts (`Resets`_). The mesh stop and home restart with the tile. ``fabN_req_ready`` stays low
       until both sides of the request FIFO are out of reset, and requests taken during the tag sweep wait in it.
   * - ``rst_fab_n`` alone
     - Fabric messages in flight are lost and requests not yet handed on are dropped without response. Misses in
       flight fill the cache and snoops are answered throughout. The first request after the reset is taken when
       ``fabN_req_ready`` rises.
   * - ``rst_reg_n`` alone
     - The access in flight is abandoned without acknowledge. The caches, the fabric ports and the shadow registers
       are not affected. The first access after the reset is held off until the ``clk_sys`` side is idle, and then
       acknowledged as usual.


Revisions
---------

Revision 2 is a functional change made on the layout of release 1.0. It adds the software fence and corrects the
cases of request handling, snooping, register access and reset below, which revision 1 does not meet. Software tells the
two apart by ID.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Revision
     - Release
     - ID
     - Differences from this document
   * - 1
     - 1.0
     - 0x5FCA0001
     - There is no software fence. FENCE[1] is ignored on write, and there is no cause 7.

       A request is checked against the fence only when it enters the TLB stage. A request that is held there by a
       page fault or waiting to be handed on when the fence is set completes normally, and so does a faulting
       request that is retried while fenced.

       An error response (for a request refused while fenced, with bad parity, on a disabled port or aborted after
       a page fault) can overtake the load data of an earlier miss to the same line.

       When two valid TLB entries hold the same VPN, the request takes the OR of their PPNs and of their R and W
       bits, not those of the lower index.

       The port enable is taken when a request enters the TLB stage. A request held there by a page fault, or
       waiting to be handed on, across a CTRL write follows the old enable, so one retried after its port was
       disabled executes. The TLB enable applies at once, so when one write turns off both enables, a request that
       is handed on after it can still execute, untranslated (PA = VA).

       An INV that arrives during the DATA_S fill of the port's GETS, after the first beat, sends "invalidate line"
       for the line ahead of the load data as well as after it.

       A plain write, a FIFO push or a soft access that waits for room on the down channel ends with code 3 once
       TIMEOUT runs out.

       The reply FIFO has 2 entries, and a reply that comes right after two other replies in consecutive
       ``clk_fab`` cycles can be lost. The access then times out.

       A soft access sent in the cycle in which ``rst_reg_n`` reaches the register block is not abandoned. It times
       out and fences the tile with ERROR 4.

       A reset reaches each domain only through its synchronizer, which takes the pin on two clock edges. The pin
       registers and ``fabN_req_ready`` clear by the third edge of their own clock after the pin falls, and by the
       fifth ``clk_fab`` edge and the fourth ``clk_reg`` edge after ``rst_sys_n`` falls. After a reset of the minimum
       two cycles, a request valid in the first ``clk_fab`` cycles after the pin rises can be taken and never
       answered, load data and a down message from before the reset can still come out, and a CPU-bound push sent in
       the first cycle with ``fabN_req_ready`` high can be lost with its credit.
   * - 2
     - 1.1
     - 0x5FCA0002
     - none
