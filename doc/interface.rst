.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of bfer
.. ===========================================================================

=================================
Hermon-BFER interface description
=================================

1. Overview
===========

The block ``bfer`` takes one aligned BIER header every two ``core_clk``
cycles on the header port, returns one disposition record per header on the
disposition port at a fixed latency, and sends one replica descriptor per
receiver on four replica lanes. Tables are written and counters are read over
an AXI4-Lite slave on ``axi_clk``. This document gives what is seen at the
ports and registers, fully enough to verify the block from it. The walker
count N is 7 in this release.

A cycle is one ``core_clk`` period, and an edge is a rising edge of
``core_clk``. Edge numbers count from the edge named in each rule. ``axi_clk``
rises at every second ``core_clk`` edge, and these edges are called AXI edges.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The table below lists the clock, reset and test ports.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
core_clk       in    1     Core clock, 1.4 GHz
axi_clk        in    1     AXI clock, 700 MHz, rising with every second
                           ``core_clk`` edge
core_rst_n     in    1     Core domain reset, active low, synchronous to
                           ``core_clk``
axi_rst_n      in    1     AXI domain reset, active low, synchronous to
                           ``axi_clk``
scan_en        in    1     Scan shift enable, low in functional mode
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs; in functional mode each
                           shows the last register of its chain
============== ===== ===== ==================================================

2.2 Header port (west edge)
---------------------------

The header port is a valid/ready receiving port on ``core_clk``.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
hdr_valid      in    1     Header offered
hdr_ready      out   1     Header accepted at the next edge if ``hdr_valid``
hdr_data       in    768   Header slice, first bit of the BIER header in bit
                           767
hdr_meta       in    64    Packet metadata (section 4.2)
============== ===== ===== ==================================================

A header transfers at an edge where ``hdr_valid`` and ``hdr_ready`` are both
high. ``hdr_ready`` comes from registers, with no path from any input, and is
low in the cycle after every transfer, so at most one header transfers every
two cycles. The sender may hold ``hdr_valid`` high or low in any pattern; a
header that is not taken is offered again unchanged.

The block takes headers in slots of two cycles, and ``hdr_ready`` offers a
free slot in both of its cycles. A sender whose pattern repeats every two
cycles is therefore served whatever its phase. ``hdr_ready`` is high in a
cycle only when all of the following hold:

* the core domain is out of reset and ``CTRL.ENABLE`` is 1;
* no table clear is in progress;
* every walker queue has a free entry after counting every accepted header
  that has not yet entered its queue, whatever its outcome;
* the disposition FIFO has room for every header in flight;
* the slot is not taken by a forced counter read (section 6.4), which keeps
  ``hdr_ready`` low in both of its cycles.

Each walker queues 12 headers. Behind a stalled lane, a walker also holds
one header in its walk and one descriptor in each of its output and lane
registers, so the header port accepts between 12 and 18 headers for one
stalled walker before it closes (15 in this release).

2.3 Disposition port (east edge)
--------------------------------

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
disp_valid     out   1     Record offered
disp_ready     in    1     Record taken at the next edge if ``disp_valid``
disp_data      out   64    Disposition record (section 4.3)
============== ===== ===== ==================================================

``disp_valid`` and ``disp_data`` come straight from registers.
``disp_ready`` loads the output register directly, so ``disp_ready`` may change
in any cycle. A record stays on the port, unchanged, until it transfers.

2.4 Replica lanes (east edge)
-----------------------------

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
rep_valid      out   4     Descriptor offered, one bit per lane
rep_ready      in    4     Descriptor taken at the next edge, one bit per lane
rep_data       out   384   Descriptors, lane i in bits 96i+95 to 96i
============== ===== ===== ==================================================

Each lane behaves as the disposition port. Walker w sends only on lane L(w),
which is fixed:

====== ========
Lane   Walkers
====== ========
0      0 and 1
1      2 and 3
2      4 and 5
3      6
====== ========

2.5 AXI4-Lite slave (north edge)
--------------------------------

The slave has an 18-bit byte address and 32-bit data, and no protection
signals. All its ports are timed on ``axi_clk``.

================ ===== ===== ================================================
Port             Dir   Width Description
================ ===== ===== ================================================
s_axi_awvalid    in    1     Write address valid
s_axi_awready    out   1     Write address ready
s_axi_awaddr     in    18    Write address
s_axi_wvalid     in    1     Write data valid
s_axi_wready     out   1     Write data ready
s_axi_wdata      in    32    Write data
s_axi_wstrb      in    4     Write strobes, ignored (every write is a whole
                             word)
s_axi_bvalid     out   1     Write response valid
s_axi_bready     in    1     Write response ready
s_axi_bresp      out   2     Write response
s_axi_arvalid    in    1     Read address valid
s_axi_arready    out   1     Read address ready
s_axi_araddr     in    18    Read address
s_axi_rvalid     out   1     Read data valid
s_axi_rready     in    1     Read data ready
s_axi_rdata      out   32    Read data
s_axi_rresp      out   2     Read response
================ ===== ===== ================================================

Address bits 1 and 0 are ignored. The slave handles one transaction at a
time: a write (address and data) or a read. A write waits once its address
and data are both accepted, and a read once its address is. When both wait,
the kind not served last goes first, and the write after an AXI reset; a core
reset does not change the turn.
Each transaction is taken by the core before its response is given, and
anything that a later header or transaction can observe has taken effect
by then, so transactions act in the order in which their responses are
given. The
response is OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR is given for an
unmapped address, for a write to a read-only register, for an unsupported
``COMMIT.TABLE`` value and for a transaction cut off by a core reset. A
write that gets SLVERR has no effect.

3. Reset and enable
===================

3.1 Core reset
--------------

Let edge r be the first edge that samples ``core_rst_n`` low, and edge q the
first later edge that samples it high. Then:

* No header, record or descriptor transfers at any edge from r+2 until
  edge q+3: ``hdr_ready``, ``disp_valid`` and every ``rep_valid`` bit are low
  in the cycles that end at those edges.
* A header that transferred at edge r+1 or earlier and is not yet finished
  (section 6.3) is discarded, with no record and no further descriptors.
  Its counter update may or may not have been made.
* The configuration registers (``CTRL``, ``DEFAULT_VRF``, ``BIFT_*``), the
  statistics registers and ``STATUS`` return to their reset values (a fence
  or clear in progress is dropped), so ``CTRL.ENABLE``, ``CTRL.MISS_DROP``
  and ``CTRL.PROTO_DROP`` are 0 and the header port stays closed until
  software sets ``CTRL.ENABLE`` again.
* The internal core reset lasts at least two cycles, even for a one-cycle
  pulse at the pin.
* The AXI slave accepts no transfer (``AWREADY``, ``WREADY`` and ``ARREADY``
  low) at any AXI edge from edge r+3 until edge q+3. A transaction with any
  handshake before edge r+3, ``STAGE`` accesses included, that is not yet
  answered ends with SLVERR, unless it was carried out by edge r, in which
  case it is answered OKAY by AXI edge r+4. A write answered SLVERR has
  changed nothing. The ready outputs rise again within
  four AXI cycles after edge q+3.
* Table, list and counter contents are kept, and so are the staging
  registers. A table clear answered OKAY and then cut off by the reset
  leaves the tables partly zeroed, with ``CLEAR_BUSY`` low, and software
  issues it again.

3.2 AXI reset
-------------

Let AXI edge a be the first that samples ``axi_rst_n`` low, and AXI edge b
the first later one that samples it high. Then:

* The slave's ready and valid outputs are low in the cycles that end at AXI
  edges a+1 to b+1, whatever the length of the reset. A transaction in
  progress is dropped without a response, and a dropped write has taken
  effect in full or not at all.
* The staging registers return to 0.
* After AXI edge b+1 the ready outputs stay low until the core domain has
  finished any request that the AXI domain had passed to it, and has thrown
  its result away. The next transaction therefore never gets a response meant
  for an earlier one.
* The core domain is not affected: headers, records and replicas go on with
  the tables as they are.

3.3 Power-up
------------

The SRAM contents are unknown at power-up. Software resets both domains,
issues a table clear (``COMMAND.CLEAR``), waits for ``STATUS.CLEAR_BUSY`` to
fall, writes the tables and then sets ``CTRL.ENABLE``.

4. Formats
==========

4.1 Header slice
----------------

``hdr_data`` holds the BIER header of RFC 8296, section 2, from bit 767
down, followed by the BitString and the payload. The fixed fields are:

=============== ============= ==============================================
Field           Bits          Use
=============== ============= ==============================================
BIFT-id         767:748       Selects the BIFT entry (section 5.2)
TC, S           747:744       Ignored
TTL             743:736       0 is a drop
Nibble          735:732       Must be 4'b0101
Ver             731:728       Must be 0
BSL             727:724       1, 2 or 3 for 64, 128 or 256 bits
Entropy         723:704       Selects the walker
OAM, Rsv, DSCP  703:694       Ignored
Proto           693:688       2 (MPLS, upstream-assigned) or 4 (IPv4)
BFIR-id         687:672       Context key
=============== ============= ==============================================

With a BitString of L bits (64, 128 or 256), the BitString occupies
``hdr_data[671:672-L]``. Its least significant bit, ``hdr_data[672-L]``,
is bit index 0, which RFC 8296 calls bit position 1. The payload starts at
P = 672 - L and runs down from ``hdr_data[P-1]``.

For proto 4 the payload is an IPv4 header: the source address S is
``hdr_data[P-97:P-128]`` and the group address G is ``hdr_data[P-129:P-160]``.
For proto 2 the payload is one MPLS label stack entry, whose label is
``hdr_data[P-1:P-20]``, followed by an IPv4 header from ``hdr_data[P-33]``
down, so S is ``hdr_data[P-129:P-160]`` and G is ``hdr_data[P-161:P-192]``.
No other field of the payload is read.

4.2 Metadata
------------

============ ======= ==============================================
Field        Bits    Use
============ ======= ==============================================
Handle       63:24   Packet handle, copied into records and replicas
Reserved     23:16   Ignored
Length       15:0    Packet length in bytes, added to the byte count
============ ======= ==============================================

4.3 Disposition record
----------------------

=========== ======= ==========================================================
Field       Bits    Value
=========== ======= ==========================================================
Handle      63:24   From ``hdr_meta``
Outcome     23:22   0 drop, 1 punt, 2 replicate
Reason      21:18   Reason code (section 5.4)
Reserved    17:12   0
Count       11:0    Replica count (1 to 2,048) for replicate, else 0
=========== ======= ==========================================================

4.4 Replica descriptor
----------------------

=========== ======= ==========================================================
Field       Bits    Value
=========== ======= ==========================================================
Handle      95:56   From ``hdr_meta``
BFR-id      55:40   From the list node
Port        39:29   From the list node
VRF         28:17   The VRF of the header's route lookup
Index       16:5    Position of the node in the walk, from 0
Last        4       1 on the descriptor with index count-1
List error  3       1 when the node's last flag differs from Last
Walker      2:0     Walker that sent it
=========== ======= ==========================================================

4.5 Table words
---------------

Each table word is the word of its SRAM macro. The staging registers hold it
as ``STAGE0`` = bits 31:0, ``STAGE1`` = bits 63:32, ``STAGE2`` = bits 95:64
and ``STAGE3`` = bits 127:96. Bits not listed are written as staged and
ignored by lookups.

======== =========== ========== ============================================
Table    Field       Bits       Notes
======== =========== ========== ============================================
Context  Valid       48
Context  BFIR-id     47:32
Context  Label       31:12
Context  VRF         11:0
Route    Valid       99
Route    VRF         98:87
Route    S           86:55
Route    G           54:23
Route    Count       22:11      Replica count; 0 or above 2,048 is a drop
Route    Head        10:0       First node of the list
List     Next        38:28      Next node
List     Last        27         Set on the last node of a list
List     BFR-id      26:11
List     Port        10:0
Counter  Packets     63:38      Wraps at 2^26
Counter  Bytes       37:0       Wraps at 2^38
======== =========== ========== ============================================

5. Function
===========

5.1 Checks
----------

Each header is checked in the order of the reason codes in section 5.4; the
first check that fails decides the outcome.

5.2 BIFT entries and the own bit
--------------------------------

Four BIFT entries map a BIFT-id to a BSL and to the own bit's index in the
BitString. Entry k matches a header when ``BIFT_ID[k].VALID`` is 1 and
``BIFT_ID[k].ID`` equals the header's BIFT-id; the lowest matching k is used.
A header whose BIFT-id matches no entry is treated as having its own bit
clear, so a copy sent for another set is dropped. A header whose BSL differs
from the matching entry's BSL is dropped as an unsupported BSL. The own bit
is BitString bit index ``BIFT_CFG[k].OWN_BIT``; an index at or beyond the
BitString's length reads as clear.

5.3 Lookups
-----------

Both lookups use H3 hashes. For a key of K bits, bit i of the key selects
row i of the way's matrix, and the hash is the XOR of the rows of the key's
set bits. Row i of way w of table T (1 for context, 2 for route) is the low
B bits of x, computed with 32-bit unsigned arithmetic:

.. code-block:: text

   x = (T * 65536 + w * 256 + i + 1) * 0x9E3779B1
   x = x ^ (x >> 16)
   x = x * 0x85EBCA6B
   x = x ^ (x >> 13)

The context key is {BFIR-id, label}: label bits are key bits 0 to 19 and
BFIR-id bits are key bits 20 to 35. B is 9, and the hash of way w is the row
within the way, so the context entry index is ``w * 512 + hash``.

For proto 2 the context lookup hits in way w when the entry at that index is
valid and its BFIR-id and label equal the header's; the lowest hitting way
wins. A hit gives the VRF and the context index. A miss is a drop. Proto 4
takes ``DEFAULT_VRF`` and has no context.

The route key is {VRF, S, G}: G bits are key bits 0 to 31, S bits 32 to 63
and VRF bits 64 to 75. B is 10 and the route entry index is
``w * 1024 + hash``. The route lookup hits in way w when the entry is valid
and its VRF, S and G equal the key; the lowest hitting way wins. A miss is a
punt, or a drop while ``CTRL.MISS_DROP`` is 1. A hit with a count of 0 or
above 2,048 is a drop, and any other hit is replicated with the entry's count
and head.

5.4 Outcomes and reason codes
-----------------------------

====== ========== ==========================================================
Reason Outcome    Cause
====== ========== ==========================================================
0      replicate  Route hit with a count from 1 to 2,048
1      drop       Nibble is not 4'b0101 or Ver is not 0
2      drop       BSL is not 1, 2 or 3, or differs from the BIFT entry's
3      drop       TTL is 0
4      drop       No BIFT entry matches, or the own bit is clear
5      punt       Proto is neither 2 nor 4 while ``CTRL.PROTO_DROP`` is 0
5      drop       Proto is neither 2 nor 4 while ``CTRL.PROTO_DROP`` is 1
6      drop       Proto 2 and the context lookup misses
7      punt       The route lookup misses while ``CTRL.MISS_DROP`` is 0
7      drop       The route lookup misses while ``CTRL.MISS_DROP`` is 1
8      drop       Route hit with a count of 0 or above 2,048
====== ========== ==========================================================

The first cause in the order 1 to 8 that applies gives the reason; reason 0
applies only when none does. ``STAT_DROP``, ``STAT_PUNT`` and
``STAT_REPLICATE`` count records by outcome. A header of reason 5 is
therefore counted by ``STAT_PUNT`` while ``CTRL.PROTO_DROP`` is 0 and by
``STAT_DROP`` while that bit is 1, and a route miss is counted in the same
way according to ``CTRL.MISS_DROP``. Neither bit changes the reason, and
neither kind of header sends a descriptor. A header of reason 5 changes no
counter, and a route miss updates its context's counter in the same way for
both values of the bit (section 5.5).

5.5 Counters
------------

Every header that passes the checks for reasons 1 to 5 and hits a context
adds 1 to the packet count and its length to the byte count of that
context's counter, whatever its later outcome (reasons 0, 7 and 8). Other
headers change no counter.

5.6 Walks and replicas
----------------------

A replicated header goes to walker w = (entropy * N) >> 20. Each walker takes
its headers in order of transfer. It reads node ``head``, sends one
descriptor for it, follows the node's next field, and stops after exactly
``count`` nodes, so a circular or cleared list cannot hold it longer. The
descriptor with index i carries Last = 1 when i is count-1, and List error =
1 when the node's last flag differs from that. Each such descriptor adds 1 to
``STAT_LIST_ERROR``.

5.7 Latency and rate
--------------------

The record of a header that transfers at edge t is offered on the
disposition port from edge t+9, so it can transfer at edge t+10, when every
earlier record has left the port by then; otherwise it is offered from the
edge at which the record ahead of it transfers. The latency is the same in
both cycles of a slot. Records leave in header order.

While its lane is ready, a walker sends one descriptor every two cycles, and
the first after a cycle in which its lane was not ready may take three.
Descriptors of one walker leave in header order and, within a header, in
list order. Descriptors of different walkers have no order between them.

The header port accepts one header every two cycles (700 M headers/s at
1.4 GHz), in either phase of the sender's pattern, as long as every walker
keeps up and the output ports are ready.
This holds when consecutive replicated headers are steered to the walkers
in turn and their replica count averages at most 4. With randomly spread
entropy, short bursts to one walker fill its queue, and the mean must stay
at or below 2.5.

6. Registers
============

6.1 Map
-------

Every register is 32 bits. Reset values are 0 unless stated. Bits outside
the fields read as 0, and writes to them are ignored. Registers in the AXI
domain are reset by the AXI reset; all others by the core reset.

=========== ================ ===== ==== =====================================
Offset      Name             Dom   Acc  Fields
=========== ================ ===== ==== =====================================
0x00000     ID               core  RO   ``0x4246_0701`` (walker count in
                                        bits 15:8)
0x00004     CTRL             core  RW   [0] ENABLE, [1] MISS_DROP,
                                        [2] PROTO_DROP
0x00008     STATUS           core  RO   [0] CLEAR_BUSY, [1] FENCE_BUSY,
                                        [2] IDLE
0x0000C     COMMAND          core  WO   [0] CLEAR, [1] FENCE; reads as 0
0x00010     DEFAULT_VRF      core  RW   [11:0] VRF for proto 4
0x00020+8k  BIFT_ID[k]       core  RW   [31] VALID, [19:0] ID; k = 0 to 3
0x00024+8k  BIFT_CFG[k]      core  RW   [11:8] BSL, [7:0] OWN_BIT
0x00040     STAT_DROP        core  RO   Records with outcome drop
0x00044     STAT_PUNT        core  RO   Records with outcome punt
0x00048     STAT_REPLICATE   core  RO   Records with outcome replicate
0x0004C     STAT_LIST_ERROR  core  RO   Descriptors with List error set
0x00100+4j  STAGE[j]         axi   RW   Staged table word, bits 32j+31 to
                                        32j; j = 0 to 3
0x00110     COMMIT           core  WO   [30:28] TABLE (1 context, 2 route,
                                        3 list), [11:0] INDEX; reads as 0
0x10000+8c  COUNTER_LO[c]    core  RO   Bytes 31:0 of context c; takes a
                                        snapshot
0x10004+8c  COUNTER_HI[c]    core  RO   {packets 25:0, bytes 37:32} of the
                                        last snapshot
=========== ================ ===== ==== =====================================

Statistics registers wrap at 2^32. ``STATUS.IDLE`` is 1 when no accepted
header has a record or a descriptor still to send.

A read returns the value at an edge between its address handshake and its
response. ``STATUS`` follows a record or descriptor transfer within three
cycles. A statistics register counts a record at edge t+8 of its header, or
t+9 for a header taken in the first cycle of its slot, and a list-error
descriptor when its walker forms it, both before they transfer.

``CTRL.MISS_DROP`` turns the punt of a route miss (reason 7) into a drop,
and ``CTRL.PROTO_DROP`` turns the punt of a header whose proto is neither 2
nor 4 (reason 5) into a drop (section 5.4). The two bits are independent, and
neither changes anything else. Other reasons and outcomes, every field and
the latency of section 5.7 stay as they are.

6.2 Table writes
----------------

Writing ``COMMIT`` writes the staged word into entry ``INDEX`` of the table
named by ``TABLE``: context index 0 to 2,047, route index 0 to 4,095, list
node 0 to 2,047. For the context and list tables INDEX bit 11 is ignored. A list write goes to every walker's copy. Once a write is answered OKAY,
every copy is written, even if a core reset follows. A header that transfers after the write
response is looked up in the new tables. Headers already accepted may see
either the old or the new entry, and a walk in progress may read either the
old or the new node in each copy. A write of ``CTRL`` applies in the same
way to both ``MISS_DROP`` and ``PROTO_DROP``. A header whose record has left
the disposition port before the later of the write's address and data is
accepted keeps the outcome of the old values. Every header that transfers
after the write response takes its outcome from the new values, and any other
header accepted before the response may take the old or the new value of each
bit. To retire a route or list safely, software removes the route, waits
until ``FENCE_BUSY`` reads 0, writes ``COMMAND.FENCE``, and waits until
``FENCE_BUSY`` reads 0 again before it reuses the nodes (section 6.3).

6.3 Fence and table clear
-------------------------

A header is finished when its record and all its descriptors have
transferred.

Writing ``COMMAND.FENCE`` sets ``STATUS.FENCE_BUSY`` before the write
response. It falls once every header that transferred at or before the edge
at which the later of the write's address and data was accepted is
finished. Headers that transfer after the write response never delay it,
and those that transfer in between may. A fence written while one is busy is
ignored.

Writing ``COMMAND.CLEAR`` sets ``STATUS.CLEAR_BUSY`` before the write
response and closes the header port from the next slot. When every accepted
header is finished, every context, route, list and counter word and every
statistics register is set to 0, and ``CLEAR_BUSY`` falls. The zeroing takes
from 2,048 to 2,100 cycles. The header port then opens again if
``CTRL.ENABLE`` is 1. A clear written while one is busy is ignored. Table
writes and counter reads during a clear wait until it ends.

A write of ``COMMAND`` with both bits set starts both, each under its own
rule.

6.4 Counter reads
-----------------

A read of ``COUNTER_LO[c]`` reads the counter macro of context c at an edge
that no header uses. If no such edge comes within eight header slots, the
next header slot is taken: ``hdr_ready`` stays low in both of its cycles. The value
returned counts every header whose counter update preceded the read, and the
whole 64-bit word is kept as the snapshot that ``COUNTER_HI`` returns. When
no header is in flight, the counts are exact. ``COUNTER_HI[c]`` returns the
upper half of the last snapshot, whichever context it was taken from, and 0
when no snapshot was taken since the core reset.
