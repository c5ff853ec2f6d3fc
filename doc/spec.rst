.. ===========================================================================
.. spec.rst : specification of the BIER egress engine
.. ===========================================================================

=========================
Hermon-BFER specification
=========================

1. Function
===========

The block ``bfer`` is the BIER egress disposition engine of the edge router
ASIC, which carries four instances, one per egress pipeline. It takes one
aligned BIER header every two ``core_clk`` cycles, checks it, finds its VPN
context and multicast route, counts it, returns a disposition record at a
fixed latency and walks the route's receiver list to send one replica
descriptor per receiver. The block is built flat, as one level, on ASAP7 at
1.4 GHz, and the same layout signs off as a 1.5 GHz speed grade
(section 9). It signs off at the end-of-life slow corner ``SS_eol``, which is the
kit's SS Liberty (0.63 V, 100 C) with cell delays scaled up by 6%. The layout
is one run of the flow on the whole RTL.

Ports, formats, registers and ordering rules are given in the Hermon-BFER
interface description, called the interface description below. This document
gives the internals behind them and derives the main sizes and margins.

1.1 Data flow
-------------

A header enters ``bfer_ingress`` on the west edge and is registered with its
epoch tag. ``bfer_checker`` validates it, selects the own bit and extracts the
keys. ``bfer_ctx_lookup`` forms the context hashes and the (S,G) part of the
route hashes in instances of ``bfer_hash``, reads the four context ways and
registers for each way its hit, its VRF and the route addresses that follow
from that VRF. ``bfer_route_lookup`` reads and compares the four route ways,
and ``bfer_counters`` updates the context's counter word. ``bfer_disposition``
forms the record and sends it out on the east edge. A replicated header goes
into the queue of the walker that ``bfer_steer`` chose from its entropy. Each
``bfer_walker`` follows the list in its copy of the list memory and hands
descriptors to ``bfer_lanes``, which drives the four replica lanes on the east
edge. ``bfer_axi_slave`` and ``bfer_table_port`` sit in the north band beside
the datapath. They write the tables, run fences and clears, and read the
counters. ``bfer_reset`` registers both resets.

The units are listed below in data-flow order with the zone of the floorplan
(section 5) that holds them.

================= ===================================================== =======
Unit              Function                                              Zone
================= ===================================================== =======
bfer_reset        reset pin registers and distribution stages           band
bfer_ingress      header register, slot phase, epoch tag, ``hdr_ready`` W
bfer_checker      checks, BIFT match, own-bit select, proto dispatch    W
bfer_hash         H3 hash of one key for one way                        W, CTX
bfer_ctx_lookup   context read, compare and route addresses per way     CTX
bfer_route_lookup route read, compare and first hit per way             RTE
bfer_counters     read register, adder, pending sum per counter macro   RTE
bfer_disposition  record, fall-through FIFO, skid and output registers  E
bfer_steer        walker choice, count of headers ahead of the queues   band
bfer_walker       12-entry queue, list copy, node loop                  WLK
bfer_lanes        fixed lane per walker, lane output registers          E
bfer_axi_slave    AXI4-Lite slave on ``axi_clk``, staging registers     band
bfer_table_port   registers, table writes, fence, clear, counter reads  band
bfer_clock_gate   integrated clock gate, test enable on ``scan_en``     all
================= ===================================================== =======

Each SRAM macro sits behind a wrapper: ``bfer_sram_256x64`` for the context
and counter macros, ``bfer_sram_256x128`` for the route macros and
``bfer_sram_2048x39`` for the list copies. The wrapper gates the macro clock
with the access enable, because the macro model charges its clock power at
each edge, and forces the chip enable low while ``scan_en`` is high.

1.2 Walker count
----------------

The walker count N sets the size of the block. It is 7 in this release, and
the RTL and the floorplan take any value from 3 to 7. The plan estimated
78,000 cells at N = 6, about 6,500 for each walker. The first synthesis gave
30,023 cells at N = 6 and 32,808 at N = 7, macros included, so a walker
costs about 2,400 cells and no count from 3 to 7 comes near the estimate of
82,000 cells. N was set to 7, the count nearest it, and no logic was added
to reach a size. Synthesized for 666 ps, the RTL gives 37,123 cells,
macros included, of which 14,026 are registers (release run R30). The
``ID`` register reports N.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The chip clock generator supplies ``core_clk`` (714 ps, or 666 ps in the
1.5 GHz grade of section 9) and ``axi_clk`` (1428 ps, or 1332 ps), which is
divided from it. Their rising edges coincide at every
second ``core_clk`` edge, so the crossings between the domains are timed as
synchronous paths with one core period for setup, and no synchronizer is used.
A one-cycle pulse in the core domain can fall between two ``axi_clk`` edges.
Each event from the core to the AXI domain is therefore a level held until the
AXI side acknowledges it. The ``axi_clk`` tree is matched to the ``core_clk``
tree at the registers where the two clocks meet (section 6.1).

Block timing cannot see a skew between the two clock pins, because it arises
in the chip's clock distribution. Chip integration must keep that skew within
10 ps, and the constraints add this limit to the uncertainty of all paths
between the clocks (the Hermon-BFER design review, case S4). The resulting
uncertainties are given below.

====================== ===== =====
Paths                  Setup Hold
====================== ===== =====
within one clock       20 ps 8 ps
between the two clocks 30 ps 18 ps
====================== ===== =====

2.2 Resets
----------

Each domain has a reset synchronous to its clock, and a reset of one domain
alone leaves the other running. The edges seen at the ports are given in the
interface description, section 3.

``core_rst_n`` is registered at the pin and passes two more register stages.
The last stage registers the OR of the first stage and a copy of it delayed
by one cycle, so the internal core reset lasts at least two cycles, even for
a one-cycle pulse at the pin. With r the first edge that samples the pin low and q the first later
edge that samples it high, the internal reset acts at edges r+3 to q+3.

The registers behind ``hdr_ready``, ``disp_valid`` and ``rep_valid``, and the
disposition skid register, are reset by the OR of the pin register, the first
stage and the internal reset. They clear at edge r+1 and stay clear until the
internal reset ends, with no gap between the pin register and the
distributed reset. The same OR, called the reset-seen level below, goes to
the table port and the AXI slave (section 4.8). ``axi_rst_n`` is registered
at the pin, and that register resets the AXI slave and masks its ready and
valid outputs.

Each flip-flop has a synchronous reset or none, so that all of them can be
scan flip-flops. The stages that carry an issued table write to the macros
have no reset (section 3.2). SRAM contents survive both resets.

2.3 Modes
---------

The block has two modes, given below.

===== ================== ======= ====================== ==================
Mode  Clocks             scan_en Memories               Clock gates
===== ================== ======= ====================== ==================
func  714 ps and 1428 ps 0       enabled                by access enable
shift both 10 ns         1       chip enable forced low open (test enable)
===== ================== ======= ====================== ==================

``scan_en`` changes only in shift mode. The layout's constraints therefore
make its paths false, so that timing repair builds no cells on its 14,000
loads at the functional clock. Sign-off holds it at 0 by case analysis in
functional mode and at 1 in shift mode.

3. Pipeline
===========

3.1 Header slot
---------------

The core works on a two-cycle header slot. A phase bit, reset with the core,
marks the even edges, at which headers enter the pipeline. ``hdr_ready``
offers a free slot in both of its cycles. A header that transfers at an even
edge enters at once, and one that transfers at the odd edge before it waits
one cycle in the header register. The stages below count from the even edge
s at which a header enters, and each is a register boundary.

==== ====================================================================
Edge Registered at this edge
==== ====================================================================
s    header, metadata and epoch tag
s+1  check results, BIFT match, own-bit candidates, extracted keys
s+2  verdict with the own bit, context hashes, (S,G) part of each route
     hash
s+3  context macros capture the address
s+4  first hit, VRF, row and the address in each route way, for each
     context way
s+5  route macros and the counter macro capture the address
s+6  first hit, count in range, count and head of each route way, and
     the counter read data
s+7  record and walk, counter sum
s+8  record in the ``disp_`` output register if the header waited, else
     in the alignment register; counter write-back, replicated header in
     its walker queue
s+9  record of a header that entered at once in the ``disp_`` output
     register
==== ====================================================================

The 256-way own-bit select is split over s+1 and s+2. At s+1 each BIFT entry
keeps the bit at its own-bit offset within each 16-bit group of the
BitString. After the register a 16:1 select by the group number gives the
own bit, which enters the verdict at s+2.

The context stage keeps the select by hit off its compare path. At s+4 it
registers, for each context way, a one-hot first hit, the way's VRF and row,
and the four route addresses formed from the hash of that VRF and the (S,G)
part. The last way's slot carries ``DEFAULT_VRF`` when no way hits, which
serves proto 4. Only a 4:1 select by the registered first hit lies between
these registers and the route and counter macro pins at s+5. The first-hit
register is kept once for each route way, so that each copy sits beside that
way's macros. The route stage registers the first hit and each way's count
check at s+6, so the record is formed at s+7 from registered bits.

Latency counts from the transfer edge t to the first edge at which the record
can transfer. A header that waited transferred at s-1, and its record can
transfer at s+9. The record of a header that entered at once waits one cycle
in the alignment register and can transfer at s+10. Both take 10 cycles,
against the specification's limit of 10. Records reach the alignment
register at even edges and leave it at odd ones, so it never meets a new
record. The disposition FIFO falls through when it is empty, so it adds
nothing while ``disp_ready`` is high.

3.2 SRAM slots
--------------

The phase bit also fixes which edges each macro reads and writes on, so that a
table write and a lookup never meet at one macro. The schedule is given below,
with s even.

================= ======== ========= ===============================
Macros            Reads    Writes    Other accesses
================= ======== ========= ===============================
context (8)       odd, s+3 even      none
route (16)        odd, s+5 even      none
counter (8)       odd, s+5 even, s+8 AXI counter read on a free edge
list, even walker even     odd       none
list, odd walker  odd      even      none
================= ======== ========= ===============================

``bfer_table_port`` issues a table write in the cycle before an even edge.
Each macro group (context, route, counter and list) registers the write once
more beside its macros, so a context or route write reaches its macro at an
even edge, away from lookup reads. A write waits at most one cycle to start.
List writes take one more register stage on the way to the walkers. A list
write is held for two cycles and broadcast to all copies, so each parity group
takes it on an edge it does not read on. The written word comes to all groups
from a register of the table port, which holds zeros for the whole of a clear.

The table port's write enables are reset. The stages beyond them have no
reset and follow them, so a write once issued completes in all macros and
copies even when a core reset follows. When the reset comes right after a
list write is issued, the phase bit is reset to 0 just before the last list
write, which is the value that write expects. During a table clear the
pipeline and the walkers are idle, and all macros are written at each edge.

3.3 Counter update and bypass
-----------------------------

A counter word is read at s+5. Its read data is registered at s+6, so that
the adder starts from a flip-flop, the sum is registered at s+7 as the
pending sum, and it is written back at s+8. Each counter macro has a read
register, an adder and a pending sum beside it. The header of the next slot
would read at s+7, before that write-back, so when it hits the same context
it skips the macro read and adds to the pending sum. The bypass is decided
from registered context indices and registered per macro.

An AXI counter read uses an edge at which its macro neither reads nor writes
for a header. A stream of one context leaves the odd edges free through the
bypass. Two contexts of one macro in alternate slots use every edge, so if no
free edge comes within eight header slots, ``bfer_ingress`` holds
``hdr_ready`` low in both cycles of the next slot, and the read takes that
slot's s+5 edge.
The value read is the last written-back word, and a pending sum is not
included. It is registered after the read and loaded as the 64-bit snapshot
one edge later.

4. Operation
============

4.1 Outcomes
------------

Outcomes and reason codes are listed in the interface description, section
5.4. All headers pass all stages, so the latency is the same for each outcome,
and the lowest reason code found decides the record. The units decide the
reasons given below.

================= ======= ================================================
Unit              Reasons Decision
================= ======= ================================================
bfer_checker      1 to 5  Nibble and version, BSL, TTL, BIFT match and own
                          bit, proto
bfer_ctx_lookup   6       context miss of a proto 2 header
bfer_route_lookup 7, 8    first hit and count in range per way
bfer_disposition  all     route miss, count out of range, lowest code,
                          record, replica count
================= ======= ================================================

A header whose proto is neither 2 nor 4 is a punt while
``CTRL.PROTO_DROP`` is 0 and a drop while it is 1, with reason 5 in both
cases. A route miss is a punt while ``CTRL.MISS_DROP`` is 0 and a drop while
it is 1, with reason 7 in both cases. The two bits are independent. They are
registers of the table port (``u_table_port.miss_drop`` and
``u_table_port.proto_drop``) beside ``CTRL.ENABLE``, and the core reset
clears them with the other configuration registers. The record select of
``bfer_disposition`` reads both between the route compare's registers
(``compare_*``) and the record register, in the same cycle as the reason is
formed (the cycle that ends at s+7). It gives punt for reason 5 with
``PROTO_DROP`` at 0 and for reason 7 with ``MISS_DROP`` at 0, replicate for
reason 0 and drop in every other case. A header reaches the compare stage
several cycles after it transferred, and the table port writes both
registers before the write response, so every header that transfers after
the response takes the new values (the interface description, section 6.2).

Only a proto 2 header that passes the checks for reasons 1 to 5 reads its
context. ``bfer_counters`` updates the counter of each such header that hits
a context, whatever its later outcome (the interface description, section
5.5).

4.2 BIFT entries and the own bit
--------------------------------

The checker holds four BIFT entries (``BIFT_ID[k]`` and ``BIFT_CFG[k]``), each
mapping a BIFT-id to a BSL and to the index of the own bit. The table port
turns each index into a position in the BitString field for the entry's BSL,
with a flag for an index beyond the BitString, and keeps both in registers.
At s+1 the checker compares the header's BIFT-id with the valid entries and
registers each entry's match, BSL check and own-bit candidates. Before s+2
it takes the lowest match, checks the BSL against it and completes the
own-bit select (section 3.1). A header that matches no entry reads as own bit
clear and is dropped. This keeps a copy sent for another BIER set from being
accepted here as well as by that set's receivers (the Hermon-BFER design
review, case S5).

4.3 Table placement
-------------------

A context entry index i (way w times 512 plus the hash) lives in context macro
i[10:8] at word i[7:0], so way w takes macros 2w and 2w+1. A route entry index
j lives in route macro j[11:8] at word j[7:0], four macros per way. The
counter word of context i lives in counter macro i[10:8] at word i[7:0], so
contexts 256m to 256m+255 share counter macro m. Each of the seven walkers
holds a full copy of the 2,048-node list.

4.4 Counter word
----------------

The 64-bit counter word holds 26 bits of packets and 38 bits of bytes. One
context that takes every header at the full rate R = 700.28 M headers/s wraps
its packet count after 2^26 / R and its byte count after 2^38 / (R x L) for
packets of L bytes. The wrap times are given below.

============= ============ ==========
Packet length Packets wrap Bytes wrap
============= ============ ==========
64 bytes      95.8 ms      6.13 s
1,500 bytes   95.8 ms      262 ms
4,096 bytes   95.8 ms      95.8 ms
9,216 bytes   95.8 ms      42.6 ms
============= ============ ==========

The two wrap together at 4,096 bytes, so for ordinary packet lengths the
packet count bounds the polling interval. For packets of at most 4,096 bytes,
software that reads each context at intervals of 90 ms or less cannot miss a
wrap. At the 16-bit length's limit of 65,535 bytes the byte count wraps after
2^38 / (R x 65,535) = 6.0 ms. A context that takes the full
header rate is an extreme (at 1,500 bytes it would carry 8.4 Tbit/s), and the
interval grows in inverse proportion to a context's share of the headers.

4.5 Walkers and lanes
---------------------

Each walker queues 12 walks, in a front register ahead of an 11-entry array,
so that the next walk starts from a register. A walker reads a node at edge
e, registers its data at e+1 and issues the next read at e+2 as the node
moves to its descriptor register, so it sends one descriptor every two
cycles while that register is free. Walkers 0, 2, 4 and 6 read on even edges
and walkers 1, 3 and 5 on odd edges, so at most four descriptors are offered
at one edge.

Walker w always sends on lane L(w) (the interface description, section 2.4).
Lanes 0, 1 and 2 take the walker pairs {0,1}, {2,3} and {4,5}, and lane 3
takes walker 6 alone. The two walkers of a pair offer descriptors on opposite
edges and take turns when both wait, by a turn bit held in a register. A lane
carries at most one descriptor per cycle, so the lanes carry at most four
descriptors per cycle. The headers of one flow carry one entropy value and go
to one walker, which sends its descriptors in order on its one lane, so
packets of a flow stay in order (the Hermon-BFER design review, case S2).

4.6 Sustained rate
------------------

Headers arrive one per slot, so with replicated headers steered to the seven
walkers in turn, each walker receives one header per 14 cycles. In that time
it can send 7 descriptors. ``hdr_ready`` needs room in all walker queues,
because a header's walker is not known before it transfers. The port opens
only while the level of each queue, plus the headers accepted and not yet at
the record stage, is below 12. A header that waits for room therefore stops
the whole header port, and the 12-entry queues absorb bursts of uneven
entropy. Behind a stalled lane and with one-node lists, a walker holds three
headers beyond its queue, in its node, descriptor and lane registers, so the
port accepts 15 headers for that walker before it closes.

The disposition side admits a header while fewer than seven headers are held
from their transfer until their record has left the port. Seven records fill
the five-entry FIFO, the skid register and the output register, so no record
is lost while ``disp_ready`` is low. A record passes the alignment register
in one cycle and never stays there. At the full rate with ``disp_ready`` high
a header is held for 11 cycles, so five or six are held when a slot is
decided and the rule does not slow the port.

The sustained rate of one header per slot (700.28 M headers/s) therefore holds
under the conditions below.

* Replicated headers carry at most 4 replicas on average, which leaves three
  sevenths of the walker time below the bound of 7 for queueing.
* The entropy is spread evenly over the walkers.
* All outputs are ready, and no counter read takes a header slot.

The margin of ``headers_mpps`` is 0.04% (700.28 against 700), which one lost
slot in 2,500 uses up. Random entropy at this mix fills a queue now and then,
so the sustained workload of the testbench steps the entropy through the
walkers in turn, keeps all outputs ready and reads no counter in its window. A
long list stops the port by the same rule. A walk of 2,048 nodes holds its
walker for 4,096 cycles, and the header port closes once that walker's queue
is full.

4.7 Fence, clear and epochs
---------------------------

``bfer_ingress`` tags each header with the current epoch bit, and
``bfer_table_port`` keeps one outstanding count per epoch value. A header adds
1 to the count of its epoch when it transfers and 1 more when it enters a
walker queue. It takes 1 off when its record transfers and 1 more when its
last descriptor transfers. A count is therefore zero only when all headers
of its epoch are finished, and ``STATUS.IDLE`` is high when both counts are
zero and no header transferred at the last edge.

A ``COMMAND.FENCE`` flips the epoch when the core takes the command, which is
after the later of the write's address and data was accepted, so each header
that transferred by then carries the old epoch. ``STATUS.FENCE_BUSY`` falls
when the count of the old epoch reaches zero. A fence written while one is
busy is ignored, so two counts are enough.

A ``COMMAND.CLEAR`` closes the header port from the next slot and waits until
both counts are zero and no header can transfer at the next edge, so no
queued header or walk in progress still points at a route or a list node. The
table port then writes zeros into all macros at each edge and clears the
statistics registers. The list copies take 2,048 edges and the other macros
256, within the 2,100 cycles allowed by the interface description, section
6.3. Table writes and counter reads wait for the clear. The fence and the
full drain before a clear answer the Hermon-BFER design review, case S1.

4.8 AXI slave and resets
------------------------

``bfer_axi_slave`` takes the write address, write data and read address into
two-entry skid buffers behind registered ready outputs and serves one
transaction at a time, writes and reads in turn. The pin register of
``axi_rst_n`` masks the ready and valid outputs from the first AXI edge that
samples the pin low. It holds the staging
registers and answers their accesses itself. Each other access goes to
``bfer_table_port`` as a request level with its address, data and the staged
word, and the core reads them over the synchronous crossing. The address and
data stay unchanged until the response. The table port registers the address
decode and the register value at the first edge after the request rises and
takes the request at the next edge, when it also takes the staged word of a
``COMMIT``, which an AXI reset may zero before the write issues. It answers with a done level, the read data and the
response, which are held until the slave lowers the request. The slave's read
data register loads from a 2:1 select between the staging registers, while
the slave is idle, and the core's data register, while a request is out.

Once the reset-seen level is high (section 2.2), the table port takes no new
request and issues no table write. It raises its done level at the edge at
which it issues a table write or finishes any other request, and an issued
write always completes (section 3.2). The done level falls with the internal
reset, no earlier than edge r+3, so it outlasts the first AXI edge after
edge r. From that AXI edge the slave's ready outputs are low, and at that
edge the slave answers a request that is out to the core by the done level.
It gives the core's response when done is high, and SLVERR when it is not,
which happens only for a request that the core did not take or did not carry
out. Entries that the skid buffers hold when the reset is seen are answered
with SLVERR in turn, without reaching the core. A write answered with SLVERR
therefore has no effect. A clear answered OKAY and then cut off by the reset
leaves the tables partly zeroed, and software issues it again. After the
reset the slave keeps its ready outputs low until the core's busy and done
levels have fallen.

An AXI reset clears the request level, the staging registers and the slave's
ready and valid outputs, but a request that the core has already taken is
finished there with the word it took, so the entry ends with its old word or
the staged one. After the reset the slave keeps its ready outputs low until
the core's busy and done levels have fallen, so the result of the old request
is thrown away and the first transaction after the reset cannot receive it
(the Hermon-BFER design review, case S3).

5. Floorplan
============

5.1 Outline
-----------

The outline is derived from the area of the synthesized netlist. The macros
at N = 7 are listed below.

================ ============= ========== ===== ===========
Macro            Size (um)     Area (um2) Count Total (um2)
================ ============= ========== ===== ===========
fakeram_256x64   16.72 x 42.0  702.2      16    11,235.8
fakeram_256x128  16.72 x 84.0  1,404.5    16    22,471.7
fakeram7_2048x39 20.33 x 166.6 3,387.0    7     23,708.9
total                                     39    57,416.4
================ ============= ========== ===== ===========

The synthesized netlist at RTL freeze took 63,983 um2 with its macros, of
which 6,567 um2 were standard cells. At 62% starting utilization this gives
103,200 um2, and a 1.8:1 rectangle of that area is 431.0 x 239.4 um. Snapped to rows and sites,
the core is 430.9 x 239.2 um, which gives 62.1% starting utilization and an
aspect of 1.80:1. With a margin of about 2 um on each side the die is
435.0 x 243.5 um. The plan assumed 12,000 um2 of standard cells and about
82,000 cells in all. N = 7 does not reach that estimate, and nothing was
added to reach it. After scan insertion, the clock tree and timing repair the
routed block of the release run R30 holds 56,200 standard cells, taps and
fill aside, of which 3,438 were added for hold.

5.2 Zones
---------

The zones run west to east in data-flow order, as given below.

==== ======== ============================= ================================
Zone Width    Macros                        Logic
==== ======== ============================= ================================
W    35.0 um  none                          header register, checker, hashes
CTX  41.8 um  8 context, one facing column  compare in the channel
              pair
RTE  167.0 um 16 route and 8 counter, four  route compare per way in the
              facing column pairs           channels, counter adders on top
WLK  171.4 um 7 list, three facing pairs    loop registers in the channels,
              and one single column         queues in the band above
E    15.7 um  none                          lane and disposition registers
==== ======== ============================= ================================

The columns stand on the south edge of the core. Stacked macros are placed
2.16 um apart, a whole number of rows and M4 tracks, which keeps the M4
wires of their lowest pins clear of the macro below. Each RTE column holds
two route macros and one counter macro on top (214.3 um high), and each way
takes one column pair with its two counter macros. This leaves a logic band
of 24.9 um along the north edge. The band and the 64.7 um above the context
columns (174.5 um high) hold the AXI slave, the table port and the reset
registers. The list macros leave 72.6 um above them for the walker queues and
steering.

Each facing pair shares a channel of 8.3 um, and the single list column
faces a half channel of 4.2 um. The channels share the width that remains
after the edge zones and the 17 columns, 430.9 - 50.0 - 10 x 16.72 -
7 x 20.33 = 71.4 um, as eight channels and one half channel, rounded down
to whole pairs of sites.

5.3 Pins and macros
-------------------

The ``hdr_`` pins are placed on the west edge, ``disp_`` and ``rep_`` on the
east edge, ``s_axi_`` on the north edge over the band, and ``scan_`` and the
resets on the south edge. The clock pins enter the south edge at the macro
channel nearest its middle (route way 3, at about x = 225 um), so the root of
each tree sits in rows rather than under a macro column. Signals route on M2
to M7.

The macro pins are on the west side on M4 in orientation R0. The west column
of each pair is mirrored (MY), so that its pins face east into the shared
channel, and the east column stands in R0. The single list column stands in
R0 with its pins facing the half channel to its west. Each macro has a halo
of 1.08 um, and soft placement blockages keep the channel mouths clear where
the channel wiring turns into the north band.

6. Clock, power and test structure
==================================

6.1 Clock tree
--------------

Both clock trees are built of SLVT buffers, which cut the insertion delay by
about a tenth and with it the hold buffers that the spread between early and
late clock arrival costs. The tree is built to a skew bound of 40 ps. Nets
above the leaf level route on M5 to M7, where lower resistance keeps the
slews, and hence the aging of the clock buffers, down. Nets that feed only
clock gates are given these layers by name, since the router would take them
for leaves. At least 90% of each clock's trunk length must lie on M5 to M7,
and the routed block of R30 has 98.7% there.

Each macro clock pin is driven by its own clock gate and leaf buffer, because
one 25 fF macro pin on a shared leaf gives about 115 ps of slew at
``SS_eol``. This leaf can also clock a macro ahead of its registers to cover
hold. The ``axi_clk`` tree serves far fewer registers than the ``core_clk``
tree and would arrive earlier, so delay buffers ahead of its root bring its
mean arrival at the registers where the two clocks meet to that of
``core_clk``, within half a buffer. The registers that the east ready
inputs reach get a buffer of their own ahead of their clock pins, 16 pins
to a buffer, where their leaf clocks them before the mean arrival, since
their input budget counts from a late edge of the reference register and
the capture takes an early one (run records R20 and R21). Clock slew must
stay under 80 ps and data slew under 150 ps. R30 has 69.8 ps at the
worst pin of the clock networks and 134.9 ps on the worst data pin at
``SS_eol``.

Hold is repaired after the tree, after routing and by an ECO on the routed
layout, and each repair pads only the ends that miss its margin, up to that
margin, with the kit's delay cells (HB1xp67 to HB4xp67), which give up to
twice a buffer's delay for their area at FF. After the tree the margin is
8 ps, and after routing 11.5 ps on exact extraction, in the flow's session
of both corners. That session reads the header input paths up to 3.4 ps
better than sign-off's sessions of one corner, since it chooses the port
budgets' reference register for both corners at once. The ECO then times
each mode at FF alone, on the parasitics of sign-off's extractor read
before the constraints, and pads the ends short of 10.8 ps there, so that
10 ps remain at sign-off. It adds delay cells and changes no other cell.
Before it, a session at ``SS_eol`` alone takes delay cells off the worst
path of each end with less than 15 ps of setup slack at 666 ps, and lists
the nets of the worst paths of the ends with less than 45 ps, on which the
ECO then adds nothing, because it times FF alone and a delay cell there
costs 25 to 45 ps at ``SS_eol``. The repair on global routes pads nothing,
and the delay cells are barred from every other repair (run records R13,
R17 and R21).

Synthesis keeps a load-enable multiplexer, and no clock gate, on two groups
of registers. The registers loaded by a ready input (the lane registers, the
``disp_`` output register and the AXI B and R registers) keep it because the
ready arrives late, and a gate's enable must settle before the clock reaches
the gate, ahead of its registers. The header input registers keep it because
they sit beside their pins along the whole west edge, and a gate of theirs
would drive a leaf over 200 um long and break the clock slew limit.

6.2 Power grid
--------------

The grid uses the layers given below.

====== ==============================================
Layers Use
====== ==============================================
M1, M2 standard cell rails
M5, M6 mesh, crossing all macros
M7     straps joining M8 to M6, 0.16 um wide, one a
       net every 10.8 um
M8, M9 top mesh, block supply pins on M9
====== ==============================================

M6 and M8 run the same way, and the M7 straps cross both, so each M7 strap
joins the M6 and M8 straps of its net where they cross. Via stacks along the
M8 straps, as first built, closed every second M7 track in their rows, since
M7 runs only vertically, and cut vertical routes and clock trunks on M7 into
short pieces. Each M7 strap with its spacing takes about five of the 64 nm
tracks, so the 80 straps close about 6% of the M7 tracks over the core, and
the rest run its full height. Record R08 compares the two grids.

The stated macro powers at full load are listed below.

================ ===== ====== =====
Macro            Count Each   Total
================ ===== ====== =====
fakeram_256x64   16    1.5 mW 24 mW
fakeram_256x128  16    2.5 mW 40 mW
fakeram7_2048x39 7     3.0 mW 21 mW
total            39           85 mW
================ ===== ====== =====

Sign-off adds the clock and leakage power of each macro model, about 3.9 mW a
macro at the full clock rate (1.345 pJ per edge), or 152 mW for all 39. The
wrapper clock gating cuts the clock part in proportion to the access rate.
These macro figures rest on the typical-only macro models and are estimates.
The grid is sized for about 300 mW in all, near 2.9 W/mm2 over the core. The
static drop must stay within 3% per rail (19 mV at 0.63 V).

The supply is fed from bumps on a 50 um pitch per rail. The VDD bumps sit at
(25 + 50i, 25 + 50j) um, and the VSS bumps are offset from them by 25 um in
both directions. A bump pad is 16 um wide, so each M9 strap of the bump's net
that passes under the pad is fed at the pad's centre line and 6 um above and
below it. The power analysis takes its activity from the workload run (section
8). The release run R30 measured 134.3 mW on that workload at 714 ps and a
worst static drop of 13.0 mV (1.86%, VDD) at the typical corner, and 143.8 mW
and 14.0 mV (2.00%, VDD) at 666 ps, so the 50 um pitch stands. Both figures
rest on the typical-only SRAM models and the stated macro powers, and are
estimates.

6.3 Test
--------

All 14,026 flip-flops are replaced by scan flip-flops after synthesis and
stitched into 16 chains after placement. Chains 0 to 14 take the
``core_clk`` registers, and chain 15 takes the 362 ``axi_clk`` registers, so
each chain stays on one clock. The chains are reordered by clock leaf after
the tree is built, so that most links share their clock path and need no
hold buffer. Synthesis ties the test enable of the clock gates it infers
low, and scan insertion connects all 1,472 of them to ``scan_en``. In shift
mode the clock gates are opened by their test enable and the macros are
disabled. SLVT cells are at most 32% of all cells, and LVT is unrestricted.

7. Timing budgets
=================

At ``SS_eol`` a core path has 714 - 20 = 694 ps. Cell delays are scaled by
1.06 and derated 5% late, and clock-path cells 8% late (5% plus 3% for aging).
A register's clock-to-output is about 90 ps. The SRAM macros have typical
timing views only and are derated 10%, so a macro read is estimated at
240 ps and its input setup and hold at 55 ps each. The worst planned paths
of the pipeline as built and their margins against 694 ps are given below.
The context and route paths end at the per-way registers of section 3.1, and
the node loop includes 100 um of wire to the list address pins. Figures that
contain a macro read or setup rest on the typical-only views and are
estimates.

======================================================= ===================== ======
Path                                                    Estimate (ps)         Margin
======================================================= ===================== ======
context read, compare per way, first hit                240+110+40+40 = 430   264 ps
route read, 77-bit compare in the way channel           240+120+60 = 420      274 ps
counter read data register, bypass mux, 38-bit add, sum 90+30+160+20+40 = 340 354 ps
node data register, next-address mux, list setup        90+40+60+55 = 245     449 ps
``hdr_data`` pin to header register                     285+60 = 345          349 ps
``rep_ready`` pin to 97 lane load enables               360+120 = 480         214 ps
lane register to ``rep_data`` pin                       90+40+360 = 490       204 ps
======================================================= ===================== ======

The ready inputs of the sending ports drive their output registers' load
enables directly, so the in-block share is 714 - 360 - 20 = 334 ps on the east
edge and 1428 - 785 - 20 = 623 ps on the AXI port. A path between the clocks
has 714 - 30 = 684 ps. Macro input hold is checked at all corners, and the
constraints hold no multicycle path. The routed block of the release run
R30 meets setup at ``SS_eol`` with 48.2 ps to spare and hold at FF with
10.8 ps in both modes. Its worst setup path runs from ``rep_ready[0]`` to
the lane register ``u_lanes.g_lane[0].descriptor[49]``, at both grades. Its
worst hold path is the scan link from ``u_lanes.g_lane[0].descriptor[73]``
to ``descriptor[81]`` in functional mode and the header input
``hdr_data[421]`` in shift mode.

8. Verification
===============

The self-checking testbench compares each record, descriptor and AXI response
with the reference model, on the kit's SRAM models with their write corrected
to replace the stored word. Each run also checks the port rules of the
interface description in all traffic. The record of a header transferred at
edge t must be offered from edge t+9 (section 3.1), ``hdr_ready`` is never
high in the cycle after a transfer, a waiting record, descriptor or AXI
response stays
unchanged, each descriptor comes on its walker's lane in order, and no port
transfers inside a reset window. The runs are selected by name
(``+test=NAME``) and are listed below.

=============== ================================================================
Run             Covers
=============== ================================================================
outcomes        register map and its SLVERR cases, all reason codes, BIFT
                entries of several sets, the own bit in each entry and 16-bit
                group for each BSL, proto dispatch, default VRF, ``INDEX``
                bit 11, entries in each macro at a row and its one-bit
                neighbours, headers with random field damage
ready_random    random ready on all lanes, ``disp_``, B and R, random
                ``hdr_valid``, register and counter reads in traffic, with no
                loss, duplicate or reorder; a header offered every other
                cycle and a stream of 200 headers in each slot phase, at
                the full rate and latency 10, a random sender that settles
                on a period of two, statistics read in traffic
counters        one context, then two contexts of one counter macro in
                alternate slots, at full rate while their counters are read,
                bounded read wait through the forced slot, exact counts when
                idle, one slot taken by each forced read from senders in
                either slot cycle and in every cycle
long_lists      all seven walkers on walks of 1,400 and 1,500 nodes, list
                writes during walks in both parity groups, replica interval
list_limits     a 2,048-node list, counts 0, 1, 2,048, 2,049 and 4,095, a walk
                that wraps past node 2,047, each walker at nine counts, circular
                lists and list errors
core_reset      reset in mid-traffic, one-cycle pulses one to four edges after
                the handshake of a counter read or a route ``COMMIT`` (both
                ``axi_clk`` phases), no effect of a write answered SLVERR,
                register values after the reset, reset with all lanes stalled,
                access in the first cycle after
axi_reset       AXI reset during a counter read and during a forced counter
                read, access in the first cycle after, staging registers
                cleared, write before read after the reset, address and data
                apart, writes and reads in turn and in the order of their
                responses, core traffic unaffected; context and list
                ``COMMIT`` cut by resets of two and three AXI cycles at six
                timings, with the entry's old or staged word in every copy;
                reads and writes cut by one- and two-cycle resets, with no
                response from AXI edge a+1 on
table_writes    route and list writes in traffic, fences in traffic and over
                42 walks held by stalled lanes, a route retired and its nodes
                reused after a fence, a clear in traffic with a table write and
                a counter read waiting, a clear waiting for a held walk, a
                clear taken while a lone header transfers in either slot
                cycle
lane_order      one flow of fixed entropy under random lane ready, two walkers
                of one lane under a ready that toggles, each walker alone on a
                stalled lane (12 to 18 headers taken, 15 as built)
workload        the sustained workload of section 4.6 (2,400 headers, 64%
                replicated), rate and latency, activity for power
miss_drop       ``CTRL`` read-back of all four values of its two bits, route
                misses with ``MISS_DROP`` at 0 and at 1 with statistics and
                counters checked, each reset alone in traffic with the first
                access after it, the bit held while ``ENABLE`` toggles
miss_drop_rate  2,400 headers at the full rate with 20% route misses and the
                bit set, every record and statistic checked, then 3,000
                headers with 60% misses while the bit is flipped 39 times,
                every miss after each write response showing the new value
=============== ================================================================

A fault in which the RTL ignores ``MISS_DROP`` makes both of these runs fail.

The runs miss_drop and miss_drop_rate also cover
``CTRL.PROTO_DROP``. They send headers of reasons 5 and 7 under every
combination of the two bits and compare every ``CTRL`` read-back on bits 2
to 0. They check the reset value of the bit, which a core reset alone clears
and an AXI reset alone keeps, and they write ``CTRL`` while headers are in
flight. A fault that drops either term of the punt select (reason 5 with
``PROTO_DROP`` at 0, or reason 7 with ``MISS_DROP`` at 0) must make both
runs fail.

A fault that writes the live staged word, clears the AXI outputs one AXI
edge late or offers a slot only in its second cycle makes the runs named in
its patch fail (``tests/cases/fault_*.patch``, which sign-off plants).

The figures are printed by the runs given below, against the specification's
bounds.

========================== ========== ============ ======
Figure                     Run        Bound        Result
========================== ========== ============ ======
headers_mpps               workload   at least 700 700.28
disposition_latency_cycles workload   at most 10   10
replica_interval_cycles    long_lists at most 2    2.00
========================== ========== ============ ======

Apart from the runs, the control outputs are checked in four-state simulation
after reset, each scan chain of the routed netlist is shifted in simulation,
and equivalence checking compares the routed netlist with the RTL.

9. The 1.5 GHz grade
====================

The chip's next revision runs the egress pipelines at 1.5 GHz and keeps the
1.4 GHz part in production, from one GDS. The grade clocks ``core_clk`` at
666 ps (1.502 GHz) and ``axi_clk`` at 1332 ps, still divided by two from
it, and keeps every other limit of the block: uncertainties, derates, slew
limits, port budgets in picoseconds against the mean clock arrival, outline,
pins and shift-mode clocks. The cycle behaviour at the ports is that of
sections 3 and 4, so the grade takes 750 M headers/s at the same latency of
10 cycles.

Both grades read the same constraints. The core period comes from the
variable ``CORE_PERIOD_PS``, whose default of 666 ps synthesis, layout and
the hold ECO build for, and the 1.4 GHz sign-off sets it to 714 ps. The
in-block share of each budget at the two periods is given below.

============================= ========== ============= =============
Budget                        Outside    At 714 ps     At 666 ps
============================= ========== ============= =============
Header port, west             285 ps     409 ps        361 ps
Lanes and disposition, east   360 ps     334 ps        286 ps
AXI port, north               785 ps     623 ps        527 ps
Core path                                694 ps        646 ps
Path between the clocks                  684 ps        636 ps
============================= ========== ============= =============

The planned paths of section 7 and their margins at 666 ps are given below,
against 646 ps, with the same estimates.

======================================================= ===================== ======
Path                                                    Estimate (ps)         Margin
======================================================= ===================== ======
context read, compare per way, first hit                240+110+40+40 = 430   216 ps
route read, 77-bit compare in the way channel           240+120+60 = 420      226 ps
counter read data register, bypass mux, 38-bit add, sum 90+30+160+20+40 = 340 306 ps
node data register, next-address mux, list setup        90+40+60+55 = 245     401 ps
``hdr_data`` pin to header register                     285+60 = 345          301 ps
``rep_ready`` pin to 97 lane load enables               360+120 = 480         166 ps
lane register to ``rep_data`` pin                       90+40+360 = 490       156 ps
======================================================= ===================== ======

As built, the east inputs are the tightest paths at 666 ps. The east inputs' budget counts from the reference register's late
clock edge and the capture takes its own early one, with no credit for the
tree that both share, about 35 ps at ``SS_eol``. The registers that the
ready inputs reach are therefore clocked no earlier than the mean arrival
(section 6.1), and the hold ECO adds no delay cell on a path with less than
45 ps of setup slack at 666 ps. The figures that differ between the grades on the release
layout are given below, from the release run R30.

========================= ==================== ====================
Figure                    1.4 GHz (714 ps)     1.5 GHz (666 ps)
========================= ==================== ====================
Setup at ``SS_eol``, func +48.2 ps             +0.2 ps
Hold at FF, both modes    +10.8 ps             +10.8 ps
Header rate, workload     700.28 M/s           750.75 M/s
Disposition latency       10 cycles            10 cycles
Workload power            134.3 mW             143.8 mW
Macro power at full load  1.5, 2.5, 3.0 mW     1.61, 2.69, 3.22 mW
Worst static drop         1.86%                2.00%
Port registers from mean  26.7 ps (bar 35.7)   26.7 ps (bar 33.3)
========================= ==================== ====================
