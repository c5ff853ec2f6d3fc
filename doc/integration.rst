.. ===========================================================================
.. integration.rst : chip integration data of bfer
.. ===========================================================================

=============================
Hermon-BFER integration guide
=============================

The edge router ASIC places four instances of the block ``bfer``, one per
egress pipeline. Each instance is a hard block on ASAP7 with its own power
grid up to M9, two clocks from the chip's clock generator, two synchronous
resets and 16 scan chains. Ports, formats and registers are given in the
Hermon-BFER interface description, called the interface description below,
and the internals in the Hermon-BFER specification.

The layout of release 1.6 is a new run of the flow on the whole RTL. Its
outline, signal pins and supply pins are those of release 1.0, so a chip
placed against release 1.0 needs no new floorplan. Figures come from the
release run R30 on this layout, unless a table says that it gives settings. The same layout signs off at 1.4 GHz and as a 1.5 GHz speed grade
(section 7), and section 8 gives what changed from release 1.5.

1. Outline and pins
===================

1.1 Outline
-----------

The outline is fixed by coordinates in the layout settings, and the routed
layout of release 1.6 has the values given below. Coordinates are in um
from the block's origin, the lower-left corner of the outline, in
orientation R0.

======== ===========================================================
Item     Value
======== ===========================================================
Outline  (0, 0) to (434.979, 243.452), 434.979 x 243.452 um
Core     (2.052, 2.160) to (432.972, 241.380), 430.920 x 239.220 um
Rows     886 rows of 0.270 um on sites of 0.054 um, from y = 2.160
Margin   2.052 west, 2.007 east, 2.160 south, 2.072 north
Abstract ``CLASS BLOCK``, ``FOREIGN bfer 0 0``
======== ===========================================================

The block needs no halo of its own. Its rows end 2.0 to 2.2 um inside the
outline, and that margin holds the pins and no cells. The spacing between
instances is set by the chip's wiring to the pins, because no wire can cross
the block (section 1.3).

1.2 Pins
--------

Each interface has an edge of its own, as listed below from the LEF
abstract of release 1.6. Every signal pin is a rectangle of 0.024 x 0.084
um that reaches 0.084 um into the outline, on the block's M4 or M5 tracks
(offset 0.012 um, pitch 0.048 um). Pin centres are at least 0.096 um apart.

===== ===== ==== ===================================== =====================
Edge  Layer Pins Ports                                 Position (um)
===== ===== ==== ===================================== =====================
west  M4    834  ``hdr_data``, ``hdr_meta``,           y = 0.780 to 242.604
                 ``hdr_valid``, ``hdr_ready``
east  M4    458  ``rep_data``, ``rep_valid``,          y = 1.356 to 230.028
                 ``rep_ready``, ``disp_data``,
                 ``disp_valid``, ``disp_ready``
north M5    118  ``s_axi_*``                           x = 87.564 to 130.380,
                                                       8 at the corners
south M5    37   ``core_clk``, ``axi_clk``, resets,    x = 17.004 to 427.404
                 ``scan_en``, ``scan_in``,
                 ``scan_out``
===== ===== ==== ===================================== =====================

The pins are not in bit order. The pin placer of release 1.0 put each pin
near the logic that it served, and the flow fixes every pin at the
coordinates of the pin plan that was written from that abstract. The LEF
abstract is the reference for the position of every pin, and the pin check
fails on any pin or supply shape that differs from the plan. The header pins
stand in two groups, below y = 100 um and above y = 160 um, and the east
pins below y = 60 um and above y = 140 um. The eight AXI pins at the corners
of the north edge are the unread ones (``s_axi_wstrb`` and bits 1 and 0 of
both addresses).

On the south edge the clock pins sit side by side at x = 223.980 um
(``axi_clk``) and x = 224.076 um (``core_clk``). The reset pins are at
x = 96.300 um (``core_rst_n``) and x = 96.684 um (``axi_rst_n``), and
``scan_en`` is at x = 161.964 um.

1.3 Routing over the block
--------------------------

No chip wire can cross the block. The abstract obstructs M1 to M9 over the
whole outline. Signals inside the block route on M2 to M7, and M8 and M9
carry the block's power grid, whose M9 straps are the supply pins (section
2.1). The chip's supply reaches the block from the bumps above M9.

2. Power
========

2.1 Supply pins
---------------

The supply pins are the vertical M9 straps of the block grid, taken from the
LEF abstract of release 1.6 as given below.

==== ====== ====== ============= ============ ===================
Net  Straps Width  Pitch per net First centre Extent in y
==== ====== ====== ============= ============ ===================
VSS  40     1.6 um 10.8 um       x = 3.052    2.017 to 241.389 um
VDD  40     1.6 um 10.8 um       x = 8.452    2.151 to 241.389 um
==== ====== ====== ============= ============ ===================

2.2 Bumps
---------

The IR analysis of the release run assumes the bump pattern that its
settings give below, in block coordinates at R0. Each rail has bumps on a
50 um pitch, and the VSS bumps sit 25 um to the east and 25 um to the north
of the VDD bumps, so the two rails form a checkerboard. A pad is 16 um wide.
Every M9 strap of the bump's net that passes under the pad is fed at the
pad's centre line and 6 um above and below it.

==== ======================== ====================== ===== ===== ===========
Rail Bump centres (um)        Range                  Grid  Bumps Feed points
==== ======================== ====================== ===== ===== ===========
VDD  (25 + 50i, 25 + 50j)     i = 0 to 8, j = 0 to 4 9 x 5 45    210
VSS  (50 + 50i, 50 + 50j)     i = 0 to 7, j = 0 to 3 8 x 4 32    132
==== ======================== ====================== ===== ===== ===========

For the IR figures of section 2.3 to hold, each instance is placed so that
the chip's bumps fall at these block coordinates. In another orientation, or
at another offset to the bump grid, other straps lie under the pads.

2.3 Power and IR drop
---------------------

Power was measured by the sign-off of the release run at the typical corner
in functional mode, with the activity of the workload run (the
specification, section 8) at 714 ps. The activity comes from a simulation
without cell delays, so glitch power is left out. The parts of the
134.3 mW that one instance takes are given below. Section 7 gives the power
at 666 ps.

==================== ==========
Part                 Power (mW)
==================== ==========
SRAM macros          109.7
clock network        10.6
registers            10.1
combinational logic  3.9
total                134.3
==================== ==========

Of the total, 5.2 mW is leakage at the typical corner.

The static drop was measured at 0.70 V with ideal supplies at the feed
points of section 2.2. The worst drop of each rail is given below at both
periods, against the specification's limit of 3% per rail.

==== ================ ================ =====
Rail At 714 ps        At 666 ps        Limit
==== ================ ================ =====
VDD  13.0 mV, 1.86%   14.0 mV, 2.00%   3%
VSS  12.7 mV, 1.82%   13.6 mV, 1.94%   3%
==== ================ ================ =====

The power and IR drop figures are estimates. They rest on the SRAMs'
typical-only models and the stated macro powers, and the macros carry 82% of
the power.

3. Clocks
=========

3.1 Source and pin skew
-----------------------

Both clocks come from one generator on the chip. ``core_clk`` has a period
of 714 ps (666 ps in the 1.5 GHz grade), and ``axi_clk`` is divided from it
with twice that period. Their rising edges coincide at every second
``core_clk`` edge (the interface description, section 1). The constraints
give each clock a 50% duty cycle, and every register and macro of the block
takes the rising edge.

The paths between the two clocks are timed as synchronous paths, so the
block's timing counts on both pins seeing the common edge together. The chip
must keep the rising edges at the two pins of each instance within the
specification's limit of 10 ps of each other, at every corner. The
constraints add these 10 ps to the uncertainty of the paths between the
clocks (30 ps for setup, 18 ps for hold). The block matches its two trees at
the registers where the clocks meet, so the pins must be aligned with each
other and not offset to make up the difference between the trees' middles of
section 3.2 (5.6 ps at ``SS_eol``).

3.2 Insertion delay
-------------------

The chip's clock tree can treat each clock pin as a sink with the insertion
delay given below, which was measured on the hand-off netlist and SPEF of
release 1.6. It is the same at both grades. Times count from the rising edge
at the clock pin and carry the derates of the constraints (0.95 early, 1.05
late, and 1.08 late on clock-path cells). The middle is the mean over the
sinks of the midpoint between early and late arrival. For registers it is
the mean clock arrival from which the port budgets of section 4 count.

====== ======== ================ ===================== ===================== ======
Corner Clock    Sinks            Early min, mean, max  Late min, mean, max   Middle
====== ======== ================ ===================== ===================== ======
SS_eol core_clk 13,664 registers 236.0  255.5  279.8   280.4  305.6  335.1   280.5
SS_eol core_clk 39 macros        235.5  246.9  253.1   277.6  290.3  298.1   268.6
SS_eol axi_clk  362 registers    257.9  266.1  271.4   306.5  312.8  318.9   289.4
FF     core_clk 13,664 registers 147.9  163.8  179.0   174.5  193.8  213.1   178.8
FF     core_clk 39 macros        145.7  155.2  161.9   170.4  181.4  189.2   168.3
FF     axi_clk  362 registers    167.4  174.8  180.3   196.3  203.4  209.1   189.1
====== ======== ================ ===================== ===================== ======

All times are in ps. ``make handoff-insertion`` prints them, from one timing
session per corner that reads only the views of section 6 and the
functional constraints. The chip's tree is balanced against the registers'
middles of release 1.0, which are 279.0 ps (``core_clk``) and 283.3 ps
(``axi_clk``) at ``SS_eol`` and 178.8 ps and 185.2 ps at FF. The flow pads
the root of the core tree toward that middle and the root of the AXI tree
to the core registers where the two clocks meet. The ``core_clk`` middles
above lie within 1.5 ps of release 1.0's. The ``axi_clk`` middle lies 6.1 ps
after release 1.0's at ``SS_eol`` and 3.9 ps after it at FF, because its
padding stops at a whole buffer, which overshot by 5.6 ps. At ``SS_eol``
that is beyond the 5 ps that the chip's tree can absorb, so a chip balanced
against release 1.0 must take the ``axi_clk`` figures above. The clock pins
load the chip's tree with 7.83 fF (``core_clk``) and 1.45 fF (``axi_clk``) at
``SS_eol``, and 8.00 fF and 1.70 fF at FF, as the Liberty views state them.
The core tree of this layout starts at its root buffer with no delay
buffer ahead of it, so its pin load is that buffer's.

4. Port budgets
===============

4.1 Budgets
-----------

Every port budget counts from the mean clock arrival at the block's
registers (section 3.2), so the chip clocks the neighbouring registers of
each interface at that time. An input budget is the latest time after that
edge at which the neighbour's data reaches the pin, and an output budget is
the time that the neighbour needs from the pin. The block takes the rest of
the period less the 20 ps setup uncertainty. The budgets are settings of the
constraints, the same in picoseconds at both grades, and are listed below
with the in-block share at 714 ps (section 7 gives it at 666 ps).

=============================== ======== ====== ===== ========
Ports                           Clock    Max    Min   In block
=============================== ======== ====== ===== ========
header port (``hdr_*``)         core_clk 285 ps 0 ps  409 ps
lanes and disposition port      core_clk 360 ps 0 ps  334 ps
(``rep_*``, ``disp_*``)
``core_rst_n``, ``scan_in`` and core_clk 357 ps 0 ps  337 ps
``scan_out`` of chains 0 to 14
AXI slave (``s_axi_*``)         axi_clk  785 ps 0 ps  623 ps
``axi_rst_n``, ``scan_in`` and  axi_clk  714 ps 0 ps  694 ps
``scan_out`` of chain 15
=============================== ======== ====== ===== ========

The minimum of 0 ps is what the neighbours must meet for hold. An input, the
header inputs included, must not change before the mean clock arrival of its
clock. The block holds each output until that arrival plus the 8 ps hold
uncertainty, so a receiving register clocked then needs no more hold than
the wire from the pin gives it.

With these budgets the release run meets setup at ``SS_eol`` with +48.2 ps
to spare at 714 ps and +0.16 ps at 666 ps, on the paths from
``rep_ready[0]`` to the lane registers of lane 0 (section 6.3 gives them
through the models). Hold at FF is met with +10.8 ps. The registers at the
ports lie within 26.7 ps of their clock's mean arrival at ``SS_eol``,
against sign-off's bar of 35.7 ps at 714 ps and 33.3 ps at 666 ps.

The minimum of 0 ps costs hold cells inside the block. It counts from the
early edge of the reference register, and the derates of the whole tree on
both sides count in full, so hold cells sit behind the inputs. A neighbour
that holds its data longer does not remove them, since they are part of the
signed-off layout.

4.2 Drivers and loads
---------------------

The timing of the block assumes the drivers of its inputs and the loads on
its outputs that the constraints set, as given below. A weaker driver or a
larger load than these falls outside what was signed off. The constraints
also limit slew to 150 ps on data and 80 ps on clock paths, the block's pins
included.

============================= ================= ===============
Ports                         Input driver      Load on outputs
============================= ================= ===============
``hdr_*``                     BUFx2_ASAP7_75t_L 3 fF
``rep_*``, ``disp_*``         BUFx4_ASAP7_75t_L 10 fF
``s_axi_*``                   BUFx2_ASAP7_75t_L 5 fF
resets, ``scan_en``, chains   BUFx4_ASAP7_75t_L 5 fF
``core_clk``, ``axi_clk``     BUFx4_ASAP7_75t_L no outputs
============================= ================= ===============

5. Resets and test
==================

5.1 Resets
----------

Each reset is synchronous to its clock. It is registered at the pin as a
timed input, with no synchronizer, so the chip must drive it from a register
on the same clock within the budgets of section 4.1. The clock of a domain
must run while its reset is asserted. Let r (a) be the first edge of
``core_clk`` (``axi_clk``) that samples the pin low, and q (b) the first
later edge that samples it high. The effects at the ports are then given
below (the interface description, sections 3.1 and 3.2).

============== ======== =====================================================
Port           Clock    Effect
============== ======== =====================================================
``core_rst_n`` core_clk internal reset at edges r+3 to q+3, at least two
                        cycles long, no header, record or descriptor
                        transfer from r+2 to q+3, AXI slave not ready from
                        r+3 to q+3
``axi_rst_n``  axi_clk  AXI slave's ready and valid outputs low in the
                        cycles that end at AXI edges a+1 to b+1, core domain
                        unaffected
============== ======== =====================================================

The two resets are independent. Either can be asserted and released while
the other domain runs, and the block needs no order between them. At
power-up both domains are reset, and software then clears the tables before
it enables the block (the interface description, section 3.3).

5.2 Scan chains
---------------

The 14,026 flip-flops form 16 chains, each on one clock. The chains were
read from the routed netlist and shifted in simulation on it (``make
scan-shift``), as given below. Polarity tells whether a bit shifted in at
``scan_in[i]`` appears at ``scan_out[i]`` as it was (true) or inverted after
as many shifts as the chain is long.

============= ======== ====== ========= ========
Chains        Clock    Length Registers Polarity
============= ======== ====== ========= ========
0 to 13       core_clk 911    12,754    inverted
14            core_clk 910    910       true
15            axi_clk  362    362       true
============= ======== ====== ========= ========

5.3 Shift
---------

Shift mode holds ``scan_en`` high, which opens every clock gate through its
test enable and disables the SRAMs by forcing their chip enables low. Both
clocks run at the shift period of 10 ns, ``axi_clk`` undivided, and their
rising edges coincide within the 10 ps pin skew.

All inputs and outputs in shift mode have a budget of 4,000 ps for setup and
0 ps for hold against the mean clock arrival, with ``BUFx2_ASAP7_75t_L``
drivers and 5 fF loads. The release run meets setup in shift mode with
5.65 ns to spare at ``SS_eol`` and hold with +10.8 ps at FF.

``scan_en`` is held at 0 in functional mode and at 1 in shift mode by the
constraints, so no change of it is timed, and the views give no arc for
it. It must change only in shift mode (the specification, section 2.3), at
least one shift period before the next rising edge of either clock, and it
drives about 14,000 loads through a buffer tree.

6. Views
========

6.1 View set
------------

``make views`` writes the hand-off views of the routed layout to
``build/flow/views``. They are listed below.

====================== ========================================================
View                   Contents
====================== ========================================================
``bfer.gds``           routed layout, with the 39 SRAM macros as references to
                       their cells, whose layout the chip merges in
``bfer.lef``           abstract with outline, signal pins, M9 supply pins and
                       the obstruction of M1 to M9 over the whole outline
``bfer_slow.lib``      timing model at ``SS_eol`` (0.63 V, 100 C)
``bfer_fast.lib``      timing model at FF (0.77 V, 0 C)
``bfer.v``             routed netlist with scan chains and clock trees
``bfer.spef``          parasitics of the routed layout, from the extractor and
                       rules that sign-off uses
``bfer_func.sdc``      functional mode at 714 ps, ``scan_en`` held at 0
``bfer_shift.sdc``     shift mode, ``scan_en`` held at 1, for the 1.4 GHz part
``bfer_1g5_func.sdc``  functional mode of the 1.5 GHz grade at 666 ps
``bfer_1g5_shift.sdc`` shift mode, for the 1.5 GHz grade
====================== ========================================================

The Liberty models serve both grades, since their arcs do not depend on the
period. The two func files differ only in their periods and in what the
constraints derive from them (the half-period budgets of the reset and scan
ports). The SRAMs were black boxes in the LVS and DRC of the release run, so
only the chip's checks see them in place.

6.2 How the views are built
---------------------------

Each corner's timing model is written in a session of its own, because with
both corners loaded the fast view takes the slow clock-to-output. The models
are written from a copy of the final stage whose SDC has no
``set_driving_cell``. A driving cell names the slow library, and a model
would count it into every arc. The arcs therefore start at the pins, indexed
by the pin transition, and the chip's timing adds its own drivers.

The model writer leaves the derates out of its delay arcs, so a chip timing
the model would give a clock-to-output arc the data derate alone and lose
the extra 3% of the block's clock cells. A top with one instance of the
block therefore times each written model under the hand-off constraints, and
every arc that is not at least 0.2 ps pessimistic against the flat netlist
has its table shifted until it is. Arcs that were pessimistic already stay
as written.

The per-mode SDCs are stand-alone files written by the timer after the clock
tree is built, on the routed layout with the hand-off SPEF. They source no
other file, and they hold as plain values what the project's constraints
compute with sourced procedures. These are the derates, the slew limits,
the case analysis of ``scan_en`` and the port budgets. Each budget counts
from the clock at a named reference register, which sign-off's procedure
chooses nearest the mean of its clock in a session of each corner alone.
More than a hundred registers lie within 0.1 ps of the mean, so the choice
turns on the parasitics, and the flow's extraction and sign-off's own can
pick registers whose late edges lie some picoseconds apart. The views
therefore take each corner's choice from sign-off's own constraints of the
1.4 GHz sign-off run (``make views
HANDOFF_REFERENCES=build/signoff/bfer_repair``, which ``make signoff``
uses), and are written after sign-off. They name the register whose early
and late clock edges lie nearest those of both corners' choices, within
a fraction of a picosecond for ``core_clk`` and about 1 ps for ``axi_clk``. The SDCs keep the
drivers and loads of section 4.2, with the driving cell named without its
library.

6.3 Checks of the views
-----------------------

``make handoff-check`` times the views in fresh sessions of one corner each,
which read only the netlist, the SPEF, the kit corner's Liberty, the SRAM
Liberty and one SDC, for each grade and mode. Their worst slack must lie
within 2 ps of each grade's sign-off. On the views of release 1.6 three of
the four readings at 714 ps lie within 0.7 ps of sign-off. Shift-mode setup
at ``SS_eol`` reads 5,644.39 ps against sign-off's 5,646.40 ps, 2.01 ps
apart, on the path from ``s_axi_wvalid``, which misses the 2 ps tolerance by
0.01 ps.

The same target reads the LEF abstract and each Liberty model into a small
top with one instance, and checks pin edges and layers, obstructions,
supply pins and the port budgets through the models. It fails on any arc of
a model that reads more than 1 ps more optimistically than the flat
netlist, at both corners and both grades' periods. On these views every
arc reads at least 0.2 ps pessimistic, and the pins, the obstructions and
the supply pins pass. One port budget fails at ``SS_eol`` at 666 ps.
Through the slow model the setup of ``rep_ready[0]`` reads -0.004 ps against
its budget of 360 ps, where the flat netlist reads +0.20 ps. A chip that
times the 1.5 GHz grade with the slow model therefore sees that input short
of setup by that much unless its driver arrives that much earlier than the
budget allows. Every budget passes at 714 ps.

The hand-off timing also measures the transition at every pin of both clock
networks, port, buffers, clock gates and sinks, and fails over the
specification's 80 ps. The worst is 69.8 ps at ``SS_eol`` and 59.2 ps at
FF, both at the clock pin of a context macro's clock gate. The pin check compares the
abstract with the pin plan (section 1.2) and finds 0 differences in the
outline, the 1,447 signal pins and the 80 supply shapes on M9.

6.4 SRAM models
---------------

The SRAM Liberty views have one corner only, the typical one. Timing reads
them at every corner with a derate of 0.90 early and 1.10 late. The SRAM
timing at ``SS_eol`` and FF, and with it every figure and view arc that
contains a macro read or setup, is therefore an estimate. So are the power
and the IR drop of section 2.3.

7. The 1.5 GHz grade
====================

The same GDS, abstract, netlist and SPEF serve a 1.5 GHz grade, in which
``core_clk`` has a period of 666 ps (1.502 GHz) and ``axi_clk`` 1332 ps,
still divided by two. Every other requirement of this guide holds unchanged
at both grades: pins, supplies, clock pin skew, insertion delays, drivers,
loads and the port budgets in picoseconds against the mean clock arrival.
The chip picks the grade by its clock and its constraints file. The in-block
share of each budget is given below at both periods.

=============================== ======== ====== ============ ============
Ports                           Clock    Max    At 714 ps    At 666 ps
=============================== ======== ====== ============ ============
header port (``hdr_*``)         core_clk 285 ps 409 ps       361 ps
lanes and disposition port      core_clk 360 ps 334 ps       286 ps
``core_rst_n``, ``scan_in`` and core_clk P/2    337 ps       313 ps
``scan_out`` of chains 0 to 14
AXI slave (``s_axi_*``)         axi_clk  785 ps 623 ps       527 ps
``axi_rst_n``, ``scan_in`` and  axi_clk  P/2    694 ps       646 ps
``scan_out`` of chain 15
paths between the clocks                        684 ps       636 ps
=============================== ======== ====== ============ ============

P/2 is half the clock's period. The hand-off files of each grade are given
below. The models and every other view of section 6.1 belong to both.

================= ====================================== ==================================
Grade             Constraints                            Sign-off configuration
================= ====================================== ==================================
1.4 GHz, 714 ps   ``bfer_func.sdc``, ``bfer_shift.sdc``  ``signoff/bfer_repair.toml``
1.5 GHz, 666 ps   ``bfer_1g5_func.sdc``,                 ``signoff/bfer_1g5_repair.toml``
                  ``bfer_1g5_shift.sdc``
================= ====================================== ==================================

The project's constraints hold one period variable, ``CORE_PERIOD_PS``,
with the grade's 666 ps as default, and the 1.4 GHz sign-off sets it to
714 ps. The written hand-off files carry their periods as numbers. At
666 ps the block takes 750.75 M headers/s at the same disposition latency
of 10 cycles. Its workload power is 143.8 mW, of which 117.5 mW is in the
macros, whose full load is scaled by 714/666.

8. Changes from release 1.5
===========================

Release 1.6 repairs three faults at the ports of release 1.5 and is laid
out anew. The registers, the formats, the port budgets, the drivers and
loads, the clocks and the constraints are those of release 1.5, and the
hand-off files keep their names.

8.1 Port behaviour
------------------

The rules that changed at the ports are given below (the interface
description, sections 2.2, 3.2, 5.7 and 6.4). Edge t is the edge at which a
header transfers, and a and b are the AXI edges of section 5.1.

========================= ================================ ================================
Rule                      Release 1.5                      Release 1.6
========================= ================================ ================================
``hdr_ready`` in a free   high in one of its cycles only,  high in both cycles, so a sender
slot                      so a sender whose ``hdr_valid``  of either phase is served
                          repeats every two cycles in the
                          other phase was not served
Source of ``hdr_ready``   one register, high in no two     registers with no path from any
                          consecutive cycles               input, low in the cycle after
                                                           every transfer
Slot of a forced counter  ``hdr_ready`` low in the slot    ``hdr_ready`` low in both cycles
read                                                       of the slot
Disposition record        offered from edge t+8, can       offered from edge t+9, can
                          transfer at t+9 (9 cycles)       transfer at t+10 (10 cycles)
AXI ready and valid       after a one-cycle reset the      low in the cycles that end at
outputs in an AXI reset   response of the dropped          AXI edges a+1 to b+1, so no
                          transaction could transfer at    response of the dropped
                          AXI edge b                       transaction shows at AXI edge b
``COMMIT`` cut by an AXI  could write an all-zero entry    the entry holds its old word or
reset                                                      the staged word
========================= ================================ ================================

The latency of 10 cycles is the specification's limit, and it holds in both
cycles of a slot. A receiver on the disposition port that counted on the
record at edge t+9 must allow for t+10. Statistics registers count a record
at edge t+8 of its header, or t+9 for a header taken in the first cycle of
its slot (the interface description, section 6.1). ``hdr_ready`` can now be
high in two consecutive cycles, when no header transfers in the first of
them. A sender that takes a transfer only at an edge where ``hdr_valid`` and
``hdr_ready`` are both high needs no change.

8.2 Layout
----------

The layout of release 1.6 is a new run of the flow on the whole RTL, with
the floorplan settings of release 1.0 and every pin fixed by its
coordinates. The DEF and the GDS are new, and every view of section 6.1 was
written again from them, the constraint files included. The outline, the
1,447 signal pins and the 80 supply shapes on M9 are those of release 1.0,
as the pin check confirms on the new abstract (section 6.3). The cell
placements, the clock trees, the hold cells and the scan chains are new.

The layout carries no spare cells. The 91 spare clusters of release 1.4 and
the spare map are gone, and the cells and nets named ``spare_*`` that a chip
flow kept from repair, sizing and fill no longer exist. A later metal-only
change would need spares to be added again.

The scan chains are new (section 5.2). Chains 0 to 14 changed length, and
chains 1 and 2 are now inverted. A test program written for release 1.5
must be generated again from the netlist of release 1.6.

The registers' middles of the insertion delay (section 3.2) are compared
below with those of releases 1.0 and 1.5.

======== ====== =========== =========== =========== ============
Clock    Corner Release 1.0 Release 1.5 Release 1.6 From 1.0
======== ====== =========== =========== =========== ============
core_clk SS_eol 279.0 ps    277.9 ps    280.5 ps    +1.5 ps
axi_clk  SS_eol 283.3 ps    284.1 ps    289.4 ps    +6.1 ps
core_clk FF     178.8 ps    177.0 ps    178.8 ps    +0.0 ps
axi_clk  FF     185.2 ps    184.0 ps    189.1 ps    +3.9 ps
======== ====== =========== =========== =========== ============

The ``core_clk`` middles stay within 5 ps of release 1.0's. The ``axi_clk``
middle at ``SS_eol`` does not, so a chip tree balanced for release 1.5 must
take the ``axi_clk`` figures of section 3.2.

8.3 Figures
-----------

The figures that moved are listed below, release 1.5 from its release run
R28 and release 1.6 from its release run R30, at 714 ps where a figure
depends on the period and at 666 ps where named.

========================================== ================ ================
Figure                                     Release 1.5      Release 1.6
========================================== ================ ================
Disposition latency                        9 cycles         10 cycles
Clock pin load, ``SS_eol``, core, AXI      2.61, 3.05 fF    7.83, 1.45 fF
Clock pin load, FF, core, AXI              3.10, 3.14 fF    8.00, 1.70 fF
Setup at ``SS_eol``, 714 ps                +56.3 ps         +48.2 ps
Setup at ``SS_eol``, 666 ps                +8.3 ps          +0.2 ps
Hold at FF, func and shift                 +10.6, +10.9 ps  +10.9, +10.8 ps
Port registers from the mean, ``SS_eol``   33.2 ps          26.7 ps
Clock slew at registers, TT                41.1 ps          39.4 ps
Clock slew, any clock pin, ``SS_eol``      69.2 ps          69.8 ps
Clock slew, any clock pin, FF              66.1 ps          59.2 ps
Worst data slew, ``SS_eol``                128.2 ps         134.9 ps
Cells after synthesis                      36,636           37,123
Standard cells                             55,509           56,228
Standard-cell area                         9,273.2 um2      9,378.9 um2
Spare and tie cells                        1,274            none
Signal wire                                696,574 um       693,637 um
Power, workload at 714 ps                  133.18 mW        134.28 mW
Power, workload at 666 ps                  142.61 mW        143.79 mW
Worst static drop, VDD, VSS, 714 ps        1.18%, 1.66%     1.86%, 1.82%
Worst static drop, VDD, VSS, 666 ps        1.26%, 1.78%     2.00%, 1.94%
Scan flip-flops, chains                    13,754, 16       14,026, 16
========================================== ================ ================

The setup margin at 666 ps fell on the paths from ``rep_ready[0]`` to the
lane registers of lane 0 (section 4.1), which the new placement drew
farther from the pin.
