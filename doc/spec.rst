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
1.4 GHz. It signs off at the end-of-life slow corner ``SS_eol``, which is the
kit's SS Liberty (0.63 V, 100 C) with cell delays scaled up by 6%.

Ports, formats, registers and ordering rules are given in the Hermon-BFER
interface description, called the interface description below. This document
gives the internals behind them and derives the main sizes and margins.

1.1 Data flow
-------------

A header enters ``bfer_ingress`` on the west edge and is registered with its
epoch tag. ``bfer_checker`` validates it, selects the own bit and extracts the
keys, and ``bfer_hash`` forms the context hashes and the (S,G) part of the
route hashes. ``bfer_ctx_lookup`` reads the four context ways and yields the
VRF, ``bfer_route_lookup`` reads the four route ways, and ``bfer_counters``
updates the context's counter word. ``bfer_disposition`` forms the record and
sends it out on the east edge. A replicated header goes through ``bfer_steer``
into the queue of one of N walkers. Each ``bfer_walker`` follows the list in
its copy of the list memory and hands descriptors to ``bfer_lanes``, which
drives the four replica lanes on the east edge. ``bfer_axi_slave`` and
``bfer_table_port`` sit in the north band beside the datapath and write the
tables, run fences and clears, and read the counters.

The units are listed below in data-flow order with the zone of the floorplan
(section 5) that holds them.

================= ===================================================== =======
Unit              Function                                              Zone
================= ===================================================== =======
bfer_ingress      header register, slot phase, epoch tag, ``hdr_ready`` W
bfer_checker      checks, BIFT match, own-bit select, proto dispatch    W
bfer_hash         H3 hash, one instance per way and key                 W, RTE
bfer_ctx_lookup   context read, compare per way, VRF and context index  CTX
bfer_route_lookup route read, compare per way, select                   RTE
bfer_counters     adder and pending sum beside each counter macro       RTE
bfer_disposition  record, fall-through output FIFO                      band, E
bfer_steer        walker choice, one credit count per walker queue      band
bfer_walker       12-entry queue, list copy, node loop                  WLK
bfer_lanes        fixed lane per walker, lane output registers          E
bfer_axi_slave    AXI4-Lite slave on ``axi_clk``, staging registers     band
bfer_table_port   table writes, list broadcast, fence, clear, snapshots band
bfer_clock_gate   integrated clock gate, test enable on ``scan_en``     all
================= ===================================================== =======

Each SRAM macro sits behind a wrapper: ``bfer_sram_256x64`` for the context
and counter macros, ``bfer_sram_256x128`` for the route macros and
``bfer_sram_2048x39`` for the list copies. The wrapper gates the macro clock
with the access enable, because the macro model charges its clock power at
each edge, and forces the chip enable low while ``scan_en`` is high.

1.2 Walker count
----------------

The walker count N sets the size of the block. It is 6 in this release, and
any value from 3 to 7 is allowed. The estimate is 78,000 cells at N = 6, of which each walker
takes about 6,500. N is confirmed at the first synthesis, and the ``ID``
register reports it.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The chip clock generator supplies ``core_clk`` (714 ps) and ``axi_clk``
(1428 ps), which is divided from it. Their rising edges coincide at every
second ``core_clk`` edge, so the crossings between the domains are timed as
synchronous paths with one core period for setup, and no synchronizer is used.
A one-cycle pulse in the core domain can fall between two ``axi_clk`` edges.
Each event from the core to the AXI domain is therefore a level held until the
AXI side acknowledges it. The ``axi_clk`` tree is built to the insertion delay
of the ``core_clk`` tree at the crossing registers.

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
alone leaves the other running. The exact edges are given in the interface
description, section 3. ``core_rst_n`` is registered at the pin and
distributed through two more register stages. The registers behind
``hdr_ready``, ``disp_valid``, ``rep_valid`` and the AXI ready outputs take
the pin register itself, so that the ports close ahead of the distributed
reset. The internal
core reset is stretched to at least two cycles, so that the AXI domain sees
even a one-cycle pulse and can end an accepted transaction with SLVERR.
``axi_rst_n`` is registered at the pin, and the slave's outputs take that
register the same way.

Each flip-flop has a synchronous reset or none, so that all of them can be
scan flip-flops. SRAM contents survive both resets.

2.3 Modes
---------

The block has two modes, given below.

===== ================== ======= ====================== ==================
Mode  Clocks             scan_en Memories               Clock gates
===== ================== ======= ====================== ==================
func  714 ps and 1428 ps 0       enabled                by access enable
shift both 10 ns         1       chip enable forced low open (test enable)
===== ================== ======= ====================== ==================

3. Pipeline
===========

3.1 Header slot
---------------

The core works on a two-cycle header slot. A phase bit, reset with the core,
marks the even edges, and headers transfer only at even edges. The stages
below count from the transfer edge t of a header, and each is a register
boundary.

==== =================================================================
Edge Registered at this edge
==== =================================================================
t    header, metadata and epoch tag
t+1  check results, BIFT match, own bit, dispatch and extracted keys
t+2  context hashes and the (S,G) part of each route hash
t+3  context macros capture the address
t+4  context hit, VRF, context index and the route address of each way
t+5  route macros and the counter macro capture the address
t+6  route compare per way, counter sum
t+7  selected route and disposition record
t+8  record in the ``disp_`` output register, counter write-back,
     replicated header pushed into its walker queue
t+9  first edge at which the record can transfer
==== =================================================================

The VRF part of each route hash is computed at t+4 from each context way's
read data before the hit select, which keeps the route address at t+4. Latency
counts from the transfer edge to the first edge at which the record can
transfer, so it is 9 cycles against the specification's limit of 10. The
disposition FIFO falls through when it is empty, so it adds nothing while
``disp_ready`` is high.

3.2 SRAM slots
--------------

The phase bit also fixes which edges each macro reads and writes on, so that a
table write and a lookup never meet at one macro. The schedule is given below,
with t even.

================= ======== ========= ===============================
Macros            Reads    Writes    Other accesses
================= ======== ========= ===============================
context (8)       odd, t+3 even      none
route (16)        odd, t+5 even      none
counter (8)       odd, t+5 even, t+8 AXI counter read on a free edge
list, even walker even     odd       none
list, odd walker  odd      even      none
================= ======== ========= ===============================

A context or route write waits at most one cycle for an even edge. A list
write is broadcast to all copies and reaches each parity group on the edges
that group does not read on, so it takes two cycles. During a table clear the
pipeline and the walkers are idle, and all macros are written at each edge.

3.3 Counter update and bypass
-----------------------------

A counter word is read at t+5 and written back at t+8. The header of the next
slot reads at t+7, before that write-back, so when it hits the same context it
skips the macro read and adds to the pending sum held beside the macro.

An AXI counter read uses an edge at which its macro neither reads nor writes
for a header. A stream of one context leaves the odd edges free through the
bypass. Two contexts of one macro in alternate slots use every edge, so if no
free edge comes within eight header slots, ``bfer_ingress`` holds
``hdr_ready`` low for the next slot, and the read takes that slot's t+5 edge.
The value read is the last written-back word, and a pending sum is not
included.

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
bfer_route_lookup 7, 8, 0 route miss, count out of range, replicate
bfer_disposition  all     lowest code, record, replica count
================= ======= ================================================

``bfer_counters`` updates the counter of each header that passes the checks
for reasons 1 to 5 and hits a context, whatever its later outcome (the
interface description, section 5.5).

4.2 BIFT entries and the own bit
--------------------------------

The checker holds four BIFT entries (``BIFT_ID[k]`` and ``BIFT_CFG[k]``), each
mapping a BIFT-id to a BSL and to the index of the own bit. At t+1 it compares
the header's BIFT-id with the valid entries, takes the lowest match, checks
the BSL against it and selects the own bit from the BitString with a 256-way
select. A header that matches no entry reads as own bit clear and is dropped.
This keeps a copy sent for another BIER set from being accepted here as well
as by that set's receivers (the Hermon-BFER design review, case S5).

4.3 Table placement
-------------------

A context entry index i (way w times 512 plus the hash) lives in context macro
i[10:8] at word i[7:0], so way w takes macros 2w and 2w+1. A route entry index
j lives in route macro j[11:8] at word j[7:0], four macros per way. The
counter word of context i lives in counter macro i[10:8] at word i[7:0], so
contexts 256m to 256m+255 share counter macro m. Each walker holds a full copy
of the 2,048-node list.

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
packet count bounds the polling interval. Software that reads each context at
intervals of 90 ms or less cannot miss a wrap. A context that takes the full
header rate is an extreme (at 1,500 bytes it would carry 8.4 Tbit/s), and the
interval grows in inverse proportion to a context's share of the headers.

4.5 Walkers and lanes
---------------------

A walker reads a node at edge e, registers its data at e+1 and issues the next
read at e+2, so it sends one descriptor every two cycles while its descriptor
register is free. Even-numbered walkers read on even edges and odd-numbered
walkers on odd edges.

Walker w always sends on lane L(w) (the interface description, section 2.4).
Lanes 0 and 1 each take one even and one odd walker, which offer descriptors
on opposite edges and are served alternately when the lane stalls. Lanes 2
and 3 take one walker each. A lane carries at most one descriptor per cycle,
so the lanes carry at most four descriptors per cycle. The headers of one flow
carry one entropy value and go to one walker, which sends its descriptors in
order on its one lane, so packets of a flow stay in order (the Hermon-BFER
design review, case S2).

4.6 Sustained rate
------------------

Headers arrive one per slot, so with entropy spread evenly over N = 6 walkers
each walker receives one header per 12 cycles. In that time it can send
6 descriptors. ``hdr_ready`` needs a credit in all walker queues, because a
header's walker is not known before it transfers, so a header that waits for a
credit stops the whole header port. The 12-entry queues absorb bursts of
uneven entropy.

The sustained rate of one header per slot (700.28 M headers/s) therefore holds
under the conditions below.

* Replicated headers carry at most 4 replicas on average, which leaves a
  third of the walker time below the bound of 6 for queueing.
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
last descriptor transfers. A count is therefore zero exactly when all headers
of its epoch are finished, and ``STATUS.IDLE`` is high when both counts are
zero.

A ``COMMAND.FENCE`` flips the epoch when the core takes the command, which is
after the later of the write's address and data was accepted, so every header
that transferred by then carries the old epoch, and ``STATUS.FENCE_BUSY`` falls when the count of the old epoch reaches
zero. A fence written while one is busy is ignored, so two counts are enough.

A ``COMMAND.CLEAR`` closes the header port from the next slot and waits until
both counts are zero, so no queued header or walk in progress still points at
a route or a list node. The table port then writes zeros into all macros at
each edge. The list copies take 2,048 edges and the other macros 256, within
the 2,100 cycles allowed by the interface description, section 6.3. Table
writes and counter reads wait for the clear. The fence and the full drain
before a clear answer the Hermon-BFER design review, case S1.

4.8 AXI slave and AXI reset
---------------------------

``bfer_axi_slave`` holds the staging registers and passes each access to a
core register or table to ``bfer_table_port`` as a request level, with its
address and data. The staging registers stay unchanged until the response,
because the slave serves one transaction at a time, and the core reads them
over the synchronous crossing. The core answers with a done level, the read
data and the response, which are held until the slave lowers the request.

An AXI reset clears the request level, but a request that the core has already
taken is finished there. After the reset the slave keeps its ready outputs low
until the core's done level has fallen, so the result of the old request is
thrown away and the first transaction after the reset cannot receive it (the
Hermon-BFER design review, case S3). After a core reset the slave answers an
accepted transaction with SLVERR from the stretched reset level.

5. Floorplan
============

5.1 Outline
-----------

The outline is derived from the macro area. The macros are listed below at
N = 6.

================ ============= ========== ===== ===========
Macro            Size (um)     Area (um2) Count Total (um2)
================ ============= ========== ===== ===========
fakeram_256x64   16.72 x 42.0  702.2      16    11,235.8
fakeram_256x128  16.72 x 84.0  1,404.5    16    22,471.7
fakeram7_2048x39 20.33 x 166.6 3,387.0    6     20,321.9
total                                     38    54,029.4
================ ============= ========== ===== ===========

With cells estimated at 12,000 um2 the block needs 66,029 um2 of placed area.
At 62% starting utilization this gives 106,500 um2, and a 1.8:1 rectangle of
that area is about 437 x 243 um. At N = 7 the macros grow to 57,416 um2 and
the cells to about 13,000 um2, giving about 452 x 251 um. The final outline is
fixed at RTL freeze from the real cell area and recorded in the run records.

5.2 Zones
---------

The zones run west to east in data-flow order, as given below.

==== ====== ============================= ================================
Zone Width  Macros                        Logic
==== ====== ============================= ================================
W    35 um  none                          header register, checker, hashes
CTX  45 um  8 context, two facing columns compare in the channel
RTE  180 um 16 route and 8 counter, four  route compare per way in the
            facing column pairs           channels, counter adders on top
WLK  155 um 6 list, three facing pairs    loop registers in the channels,
                                          queues in the band above
E    15 um  none                          lane and disposition registers
==== ====== ============================= ================================

Each RTE column holds two route macros and one counter macro on top (210 um
high), and each way takes one column pair with its two counter macros. This
leaves a logic band of about 33 um along the north edge, which holds the AXI
slave, the table port, steering and the disposition FIFO. The list macros
leave about 76 um above them for the walker queues. Each facing pair leaves a
channel of about 11 um (45 - 2 x 16.72 in CTX, (180 - 8 x 16.72) / 4 in RTE,
(155 - 6 x 20.33) / 3 in WLK). The zones take 430 um of the 437 um width, and
the difference is spread when the outline is fixed.

5.3 Pins and macros
-------------------

The ``hdr_`` pins are placed on the west edge, ``disp_`` and ``rep_`` on the
east edge, ``s_axi_`` on the north edge over the band, and ``scan_``, clocks
and resets on the south edge with the clocks at its middle. Signals route on
M2 to M7.

The macro pins are on the west side on M4 in orientation R0. Macros use only
R0, MX, MY and R180, so their pins stay on a vertical side (west for R0 and
MX, east for MY and R180). They stand in columns whose pin sides face a shared
channel, and soft placement blockages keep the channel mouths clear.

6. Clock, power and test structure
==================================

6.1 Clock tree
--------------

Both clock pins enter at the middle of the south edge. Nets above the leaf
level route on M5 to M7, where lower resistance keeps the slews, and hence the
aging of the clock buffers, down. At least 90% of each clock's trunk length
must lie on these layers. Each macro clock pin is driven by its own clock gate
and leaf buffer, because one 25 fF macro pin on a shared leaf gives about
115 ps of slew at ``SS_eol``. This leaf can also clock a macro ahead of its
registers to cover hold. Clock slew must stay under 80 ps and data slew under
150 ps.

6.2 Power grid
--------------

The grid uses the layers given below.

====== =================================
Layers Use
====== =================================
M1, M2 standard cell rails
M5, M6 mesh, crossing all macros
M7     via stacks only
M8, M9 top mesh, block supply pins on M9
====== =================================

The stated macro powers at full load are listed below.

================ ===== ====== =====
Macro            Count Each   Total
================ ===== ====== =====
fakeram_256x64   16    1.5 mW 24 mW
fakeram_256x128  16    2.5 mW 40 mW
fakeram7_2048x39 6     3.0 mW 18 mW
total            38           82 mW
================ ===== ====== =====

Sign-off adds the clock and leakage power of each macro model, about 3.9 mW a
macro at the full clock rate (1.345 pJ per edge), or 148 mW for all 38. The
wrapper clock gating cuts the clock part in proportion to the access rate. The
grid is sized for about 300 mW in all, near 2.8 W/mm2 over the outline. The
static drop must stay within 3% per rail (19 mV at 0.63 V). The supply is fed
from bumps on a 50 um pitch per rail, and the first IR run decides whether the
pitch must shrink toward 40 um. Power figures that rest on the typical-only
macro models are estimates.

6.3 Test
--------

Scan uses 16 chains stitched by placement. Each chain stays on one clock, and
the ``axi_clk`` registers take a chain of their own. In shift mode the clock
gates are opened by their test enable and the macros are disabled. SLVT cells
are at most 32% of all cells, and LVT is unrestricted.

7. Timing budgets
=================

At ``SS_eol`` a core path has 714 - 20 = 694 ps. Cell delays are scaled by
1.06 and derated 5% late, and clock-path cells 8% late (5% plus 3% for aging).
A register's clock-to-output is about 90 ps. The SRAM models are typical only
and are derated 10%, so a macro read costs 240 ps and its input setup and hold
55 ps each. The worst planned paths and their margins against 694 ps are given
below. The context path ends at the route address, and the node loop includes
100 um of wire to the list address pins. The estimates rest on typical-only
SRAM models.

================================================= ====================== ======
Path                                              Estimate (ps)          Margin
================================================= ====================== ======
counter read, bypass mux, 38-bit add, pending sum 240+30+160+20+40 = 490 204 ps
route read, 77-bit compare in the way channel     240+120+60 = 420       274 ps
context read, compare, VRF hash per way, select   240+110+60+40+40 = 490 204 ps
node data register, next-address mux, list setup  90+40+60+55 = 245      449 ps
``hdr_data`` pin to header register               285+60 = 345           349 ps
``rep_ready`` pin to 97 lane load enables         360+120 = 480          214 ps
lane register to ``rep_data`` pin                 90+40+360 = 490        204 ps
================================================= ====================== ======

The ready inputs of the sending ports drive their output registers' load
enables directly, so the in-block share is 714 - 360 - 20 = 334 ps on the east
edge and 1428 - 785 - 20 = 623 ps on the AXI port. A path between the clocks
has 714 - 30 = 684 ps. Each macro input needs 55 ps of hold at all corners.
Held write data and enables may take a multicycle path only with a testbench
assertion that proves it.

8. Verification
===============

The self-checking testbench compares each record, descriptor and AXI response
with the reference model. Its runs are selected by name (``+test=NAME``) and
are listed below.

============ ================================================================
Run          Covers
============ ================================================================
outcomes     all reason codes, BIFT entries of several sets, own bit, proto
             dispatch, default VRF
ready_random random ready on all lanes, ``disp_``, B and R, with no loss,
             duplicate or reorder
counters     one context, then two contexts of one counter macro, at full
             rate while counters are read, exact counts, bounded read wait,
             a clear in traffic
long_lists   all walkers busy on long lists, list writes during walks in
             both parity groups
list_limits  a 2,048-node list, a circular list, counts 0, 1, 2,048 and
             2,049, list errors
core_reset   one-cycle core reset at each ``axi_clk`` phase with an access in
             flight, reset in mid-traffic, access in the first cycle after
axi_reset    AXI reset in mid-traffic with a request outstanding, access in
             the first cycle after, core traffic unaffected
table_writes table writes in traffic, fence and ``FENCE_BUSY``, clear with
             headers queued
lane_order   flows of fixed entropy under random lane ready, order per flow
workload     the sustained workload of section 4.6, activity for power
============ ================================================================

Each run checks that the record of a header transferred at edge t is offered
from edge t+8 (section 3.1). The figures are printed by the runs given below,
against the specification's bounds.

========================== ========== ============
Figure                     Run        Bound
========================== ========== ============
headers_mpps               workload   at least 700
disposition_latency_cycles workload   at most 10
replica_interval_cycles    long_lists at most 2
========================== ========== ============
