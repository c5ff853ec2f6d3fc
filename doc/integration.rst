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

Figures come from the release run R22, the signed-off layout of release
1.2, unless a table says that it gives settings. Run record R22 names the
commit and the commands. The same layout signs off at 1.4 GHz and as a
1.5 GHz speed grade (section 8). Release 1.3 adds one control bit by an ECO
on that layout, and section 10 gives what it changes. Release 1.4 adds spare
cells to the 1.3 database for later metal-only changes, which section 11
describes, and section 12 gives what it changes. Section 9 lists what
moved from release 1.1 to 1.2 and section 7 what moved from release 1.0 to
1.1. The outline, every signal pin and every supply pin are those of release
1.0, so a chip placed against release 1.0 needs no new floorplan.

1. Outline and pins
===================

1.1 Outline
-----------

The outline is fixed by coordinates in the layout settings, and the routed
layout of R22 has exactly the values given below. Coordinates are in um from
the block's origin, the lower-left corner of the outline, in orientation R0.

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
abstract of R22. Every signal pin is a rectangle of 0.024 x 0.084 um that
reaches 0.084 um into the outline, on the block's M4 or M5 tracks (offset
0.012 um, pitch 0.048 um). Pin centres are at least 0.096 um apart.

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
near the logic it serves, and since release 1.1 the flow fixes every pin at
the coordinates of the pin plan that was written from the 1.0 abstract. The
LEF abstract is the reference for the position of every pin, and the pin
check fails on any pin or supply shape that differs from the plan.
The header pins stand in two groups, below y = 100 um and above y = 160 um,
and the east pins below y = 60 um and above y = 140 um. The eight AXI pins
at the corners of the north edge are the unread ones (``s_axi_wstrb`` and
bits 1 and 0 of both addresses).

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
LEF abstract of R22 as given below.

==== ====== ====== ============= ============ ===================
Net  Straps Width  Pitch per net First centre Extent in y
==== ====== ====== ============= ============ ===================
VSS  40     1.6 um 10.8 um       x = 3.052    2.017 to 241.389 um
VDD  40     1.6 um 10.8 um       x = 8.452    2.151 to 241.389 um
==== ====== ====== ============= ============ ===================

2.2 Bumps
---------

The IR analysis of R22 assumes the bump pattern that its settings give
below, in block coordinates at R0. Each rail has bumps on a 50 um pitch, and
the VSS bumps sit 25 um to the east and 25 um to the north of the VDD bumps,
so the two rails form a checkerboard. A pad is 16 um wide. Every M9 strap of
the bump's net that passes under the pad is fed at the pad's centre line and
6 um above and below it.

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

Power was measured by the sign-off of R22 at the typical corner in
functional mode, with the activity of the workload run (the specification,
section 8) at 714 ps. At 666 ps the same workload takes 142.6 mW, with the
macros' full load scaled by 714/666, and the worst drop is 12.4 mV (1.78%,
VSS). The activity comes from a simulation without cell
delays, so glitch power is left out. The parts of the 133.2 mW that one
instance takes are given below.

==================== ==========
Part                 Power (mW)
==================== ==========
SRAM macros          109.7
clock network        9.9
registers            9.7
combinational logic  3.9
total                133.2
==================== ==========

Of the total, 5.2 mW is leakage at the typical corner.

The static drop was measured at 0.70 V with ideal supplies at the feed
points of section 2.2. Each rail is given below against the specification's
limit of 3% per rail.

==== ========== ===== =====
Rail Worst drop Share Limit
==== ========== ===== =====
VDD  8.3 mV     1.18% 3%
VSS  11.6 mV    1.66% 3%
==== ========== ===== =====

The power and IR drop figures are estimates. They rest on the SRAMs'
typical-only models and the stated macro powers, and the macros carry 82% of
the power.

3. Clocks
=========

3.1 Source and pin skew
-----------------------

Both clocks come from one generator on the chip. ``core_clk`` has a period
of 714 ps (666 ps in the 1.5 GHz grade), and ``axi_clk`` is divided from
it with twice that period. Their
rising edges coincide at every second ``core_clk`` edge (the interface
description, section 1). The constraints give each clock a 50% duty cycle,
and every register and macro of the block takes the rising edge.

The paths between the two clocks are timed as synchronous paths, so the
block's timing counts on both pins seeing the common edge together. The chip
must keep the rising edges at the two pins of each instance within the
specification's limit of 10 ps of each other, at every corner. The
constraints add these 10 ps to the uncertainty of the paths between the
clocks (30 ps for setup, 18 ps for hold). The block matches its two trees at
the registers where the clocks meet, so the pins must be aligned with each
other and not offset to make up the difference between the trees' middles of
section 3.2 (6.3 ps at ``SS_eol``).

3.2 Insertion delay
-------------------

The chip's clock tree can treat each clock pin as a sink with the insertion
delay given below, which was measured on the hand-off netlist and SPEF of
R22. It is the same at both grades. Times count from the rising edge at the clock pin and carry the derates
of the constraints (0.95 early, 1.05 late, and 1.08 late on clock-path
cells). The middle is the mean over the sinks of the midpoint between early
and late arrival. For registers it is the mean clock arrival from which the
port budgets of section 4 count.

====== ======== ================ ===================== ===================== ======
Corner Clock    Sinks            Early min, mean, max  Late min, mean, max   Middle
====== ======== ================ ===================== ===================== ======
SS_eol core_clk 13,390 registers 231.6  252.7  283.0   276.4  303.0  339.1   277.8
SS_eol core_clk 39 macros        233.4  244.0  256.0   274.2  286.4  300.3   265.2
SS_eol axi_clk  362 registers    252.8  261.3  265.7   299.7  306.8  312.4   284.1
FF     core_clk 13,390 registers 148.1  162.2  183.5   173.1  191.9  217.4   177.0
FF     core_clk 39 macros        145.9  154.0  160.6   169.0  179.3  187.4   166.6
FF     axi_clk  362 registers    161.2  170.0  176.1   188.7  198.0  204.6   184.0
====== ======== ================ ===================== ===================== ======

All times are in ps. ``make handoff-insertion`` prints them, from one timing
session per corner that reads only the views of section 6 and the
functional constraints. Each middle lies within 2.1 ps of release 1.0's
(section 9), since the flow pads each tree's root to hold it there. The clock pins load the chip tree with 2.61 fF (``core_clk``)
and 3.05 fF (``axi_clk``) at ``SS_eol``, and 3.10 fF and 3.14 fF at FF, as
the Liberty views state them.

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
with the in-block share at 714 ps (section 8 gives it at 666 ps).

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
the wire from the pin gives it. With these budgets R22 meets setup at
``SS_eol`` with +53.6 ps to spare at 714 ps and +5.6 ps at
666 ps, and hold at FF with +10.9 ps. The registers at the ports lie
within 33.2 ps of their clock's mean arrival at ``SS_eol``.

The minimum of 0 ps costs hold cells inside the block. It counts from the
early edge of the reference register, and the derates of the whole tree on
both sides count in full, so 718 of the block's 3,278 hold cells sit
behind the header inputs (``make flow-hold-buffers`` on the layout of R22).
A neighbour that holds its data longer does not remove them, since they are
part of the signed-off layout.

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
``axi_rst_n``  axi_clk  AXI slave outputs low from AXI edge a+1 to b+1, core
                        domain unaffected
============== ======== =====================================================

The two resets are independent. Either can be asserted and released while
the other domain runs, and the block needs no order between them. At
power-up both domains are reset, and software then clears the tables before
it enables the block (the interface description, section 3.3).

5.2 Scan chains
---------------

The 13,754 flip-flops of release 1.5 (the 13,753 of release 1.3 and the
spare flip-flop of ``CTRL.PROTO_DROP``) form 16 chains, each on one clock. The
chains were counted from the routed netlist of the metal-only database and
shifted in simulation on that netlist (``make scan-shift FLOW_VARIANT=metal``),
as given below.
Polarity tells whether a bit shifted in at ``scan_in[i]`` appears at
``scan_out[i]`` as it was (true) or inverted after as many shifts as the
chain is long.

============= ======== ====== ========= ========
Chains        Clock    Length Registers Polarity
============= ======== ====== ========= ========
0, 3 to 13    core_clk 893    10,716    inverted
1             core_clk 894    894       true
2             core_clk 894    894       true
14            core_clk 888    888       true
15            axi_clk  362    362       true
============= ======== ====== ========= ========

Chain 2 holds the register added in release 1.3. In release 1.2 it was 893
long and inverted (section 10). Chain 1 holds the spare flip-flop that
release 1.5 brought into use for ``CTRL.PROTO_DROP``; in releases 1.0 to 1.4
it was 893 long and inverted (section 13.4). The 90 other spare flip-flops
are on no chain (section 11.5).

5.3 Shift
---------

Shift mode holds ``scan_en`` high, which opens every clock gate through its
test enable and disables the SRAMs by forcing their chip enables low. Both
clocks run at the shift period of 10 ns, ``axi_clk`` undivided, and their
rising edges coincide within the 10 ps pin skew.

All inputs and outputs in shift mode have a budget of 4,000 ps for setup and
0 ps for hold against the mean clock arrival, with ``BUFx2_ASAP7_75t_L``
drivers and 5 fF loads. R22 meets setup in shift mode with 5.67 ns to spare
at ``SS_eol`` and hold with 10.9 ps at FF.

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

The Liberty models serve both grades, since their arcs do not depend on
the period. The two func files differ only in their periods and in what
the constraints derive from them (the half-period budgets of the reset and
scan ports). The SRAMs were black boxes in the LVS and DRC of R22, so only
the chip's checks see them in place.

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
from the clock at a named reference pin. Sign-off's procedure chooses the
register nearest the mean of its clock in a session of each corner alone,
and the views name the register whose early and late clock edges lie
nearest those of each corner's own choice, at both corners (within 0.05 ps
for ``core_clk`` and 1.22 ps for ``axi_clk`` in R19). More than a hundred
registers lie within 0.1 ps of the mean, so the choice turns on the
parasitics: on the layout of release 1.5 the flow's extraction and
sign-off's own picked ``core_clk`` registers whose late edges lie 2.6 ps
apart at ``SS_eol``. From release 1.5 the views therefore take each
corner's choice from sign-off's own constraints of that run (``make views
HANDOFF_REFERENCES=build/signoff/bfer_metal_eco``, which ``make signoff``
uses), and are written after sign-off; the register named is then within
1.34 ps of both corners' choices for ``core_clk`` and 2.10 ps for
``axi_clk`` (R28). The SDCs keep the drivers and loads of section 4.2, with
the driving cell named without its library.

6.3 Checks of the views
-----------------------

``make handoff-check`` times the views in fresh sessions of one corner each,
which read only the netlist, the SPEF, the kit corner's Liberty, the SRAM
Liberty and one SDC, for each grade and mode. Their worst slack must lie
within 2 ps of each grade's sign-off. In R22 every worst slack of the views
lies within 0.88 ps of sign-off's.
In the first release run of 1.1 (R16) the shift-mode setup read 2.53 ps
more pessimistic, because the views then took the register nearest the mean
at both corners, whose late edge differed from that of sign-off's choice.
The same target reads the LEF abstract and each Liberty model into a small
top with one instance, and checks pin edges and layers, obstructions,
supply pins and the port budgets through the models. It fails on any arc
of a model that reads more than 1 ps more optimistically than the flat
netlist, at both corners and both grades' periods. In R22 every arc reads
at least 0.2 ps pessimistic. The hand-off timing also measures the transition at every pin
of both clock networks, port, buffers, clock gates and sinks, and fails over
the specification's 80 ps. The worst is 69.2 ps at ``SS_eol`` and
66.1 ps at FF. The pin check compares the abstract with the pin
plan (section 1.2). Record R22 lists the results of the release run.

6.4 SRAM models
---------------

The SRAM Liberty views have one corner only, the typical one. Timing reads
them at every corner with a derate of 0.90 early and 1.10 late. The SRAM
timing at ``SS_eol`` and FF, and with it every figure and view arc that
contains a macro read or setup, is therefore an estimate. So are the power
and the IR drop of section 2.3.

7. Changes from release 1.0
===========================

Release 1.1 recovers over half of the hold cells of release 1.0 in the
same outline, and ships models that read no arc more optimistically than
flat timing and constraints whose timing agrees with sign-off's. The RTL,
the constraints and every port budget are unchanged. The
outline, the 1,447 signal pins and the 80 supply shapes on M9 are those of
release 1.0, which the pin check confirmed on the abstract of R19 with 0
differences.

The figures that moved are listed below, release 1.0 from R11 and release
1.1 from R19.

=================================== ============== ==============
Figure                              Release 1.0    Release 1.1
=================================== ============== ==============
Middle, ``core_clk``, ``SS_eol``    279.0 ps       278.0 ps
Middle, ``axi_clk``, ``SS_eol``     283.3 ps       282.4 ps
Middle, ``core_clk``, FF            178.8 ps       178.3 ps
Middle, ``axi_clk``, FF             185.2 ps       184.6 ps
Latest register, ``core_clk``, FF   209.0 ps       208.8 ps
Clock pin load, ``SS_eol``          2.62, 3.02 fF  2.61, 3.05 fF
Clock pin load, FF                  3.11, 3.11 fF  3.10, 3.14 fF
Setup at ``SS_eol``                 +17.8 ps       +19.2 ps
Hold at FF, func and shift          +10.3, +10.3   +10.6, +10.9 ps
Cells added for hold                8,142          3,657
Standard cells                      59,235         54,542
Standard-cell area                  9,558.6 um2    9,152.0 um2
Power, workload                     133.7 mW       133.2 mW
Worst static drop (VDD)             1.66%          1.70%
Model optimism, worst arc           6.9 ps         none
Worst data slew, ``SS_eol``         123.3 ps       146.0 ps
=================================== ============== ==============

Every middle moved by 1.0 ps or less, within the 5 ps that the chip's tree
can absorb, so the insertion delays of section 3.2 need no new balancing at
the chip. The clock pins load the chip's tree within 0.03 fF of release 1.0.
A chip that kept margin on the block's outputs for the models of release 1.0
(section 6.3) no longer needs it.

8. The 1.5 GHz grade
====================

The same GDS, abstract, netlist and SPEF serve a 1.5 GHz grade, in which
``core_clk`` has a period of 666 ps (1.502 GHz) and ``axi_clk`` 1332 ps,
still divided by two. Every other requirement of this guide holds
unchanged at both grades: pins, supplies, clock pin skew, insertion delays,
drivers, loads and the port budgets in picoseconds against the mean clock
arrival. The chip picks the grade by its clock and its constraints file.
The in-block share of each budget is given below at both periods.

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
below. The models and every
other view of section 6.1 belong to both.

================= ====================================== ==========================
Grade             Constraints                            Sign-off configuration
================= ====================================== ==========================
1.4 GHz, 714 ps   ``bfer_func.sdc``, ``bfer_shift.sdc``  ``signoff/bfer.toml``
1.5 GHz, 666 ps   ``bfer_1g5_func.sdc``,                 ``signoff/bfer_1g5.toml``
                  ``bfer_1g5_shift.sdc``
================= ====================================== ==========================

The project's constraints hold one period variable, ``CORE_PERIOD_PS``,
with the grade's 666 ps as default, and the 1.4 GHz sign-off sets it to
714 ps. The written hand-off files carry their periods as numbers. At
666 ps the block takes 750.75 M headers/s at the same disposition latency
of 9 cycles, and its workload power is 142.6 mW with the macros' full
load scaled by 714/666.

9. Changes from release 1.1
===========================

Release 1.2 is built for 666 ps and signs off at both periods. The RTL is
unchanged, and the constraints only take their period from a variable. The
outline, the 1,447 signal pins and the 80 supply shapes on M9 are those of
release 1.0, which the pin check confirmed on the abstract of R22 with 0
differences. Each clock's middle lies within 2.1 ps of release 1.0's, so
the chip's tree needs no new balancing at either grade.

The figures that moved are listed below, release 1.1 from R19 and release
1.2 from R22, at 714 ps where a figure depends on the period.

=================================== ============== ==============
Figure                              Release 1.1    Release 1.2
=================================== ============== ==============
Middle, ``core_clk``, ``SS_eol``    278.0 ps       277.8 ps
Middle, ``axi_clk``, ``SS_eol``     282.4 ps       284.1 ps
Middle, ``core_clk``, FF            178.3 ps       177.0 ps
Middle, ``axi_clk``, FF             184.6 ps       184.0 ps
Setup at ``SS_eol``, 714 ps         +19.2 ps       +53.6 ps
Setup at ``SS_eol``, 666 ps         -28.8 ps       +5.6 ps
Hold at FF, func and shift          +10.6, +10.9   +10.9, +10.9 ps
Cells added for hold                3,657          3,278
Standard cells                      54,542         54,222
Standard-cell area                  9,152.0 um2    9,131.0 um2
Power, workload at 714 ps           133.2 mW       133.2 mW
Worst static drop (VDD)             1.70%          1.66%
Worst data slew, ``SS_eol``         146.0 ps       126.7 ps
=================================== ============== ==============

10. Changes from release 1.2
============================

Release 1.3 adds the field ``CTRL.MISS_DROP`` (bit 1 of ``CTRL``), which
turns the punt of a route miss into a drop (the interface description,
sections 5.4 and 6.1). The bit resets to 0 with the core domain, and with it
at 0 every port cycle in functional mode is that of release 1.2. The change
is an ECO on the database of the 1.2 layout, which adds 13 logic cells in
free sites and moves or resizes no existing cell (the specification,
section 10).

The views of release 1.3 are written from the ECO database. They are the
same set as for release 1.2 (section 6.1), namely the GDS, the LEF abstract,
the Liberty model at each corner, the netlist, the SPEF and the SDC of each
mode and grade. The pin check compares the abstract with the pin plan, and
the outline, the 1,447 signal pins and the 80 supply shapes on M9 are those
of release 1.0. The hand-off timing, the model checks and the top check run
on these views as for release 1.2 (section 6.3), and record R24 gives their
results.

The new register is a sink of ``core_clk`` on a leaf that already existed,
and every clock net apart from that leaf keeps the wiring of release 1.2.
Each clock's middle stays within 5 ps of release 1.0's at both corners, as
the chip's tree needs, so the insertion delays of section 3.2 need no new
balancing at the chip. Record R24 gives the figures.

In shift mode scan chain 2 is one element longer, 894 instead of 893, and
its polarity turns from inverted to true. Every other chain is unchanged
(section 5.2). A test program written for release 1.2 must take both into
account on ``scan_in[2]`` and ``scan_out[2]``.

11. Spare cells and metal-only changes
======================================

Release 1.4 adds 91 clusters of spare cells to the layout of release 1.3,
so that a later change of the logic can be made in the metal and via layers
alone. Each cluster holds a scan flip-flop, gates and buffers in sites where
fill stood, and a tie cell of its own holds every input of the cluster low.
The outputs are open, so the spares drive nothing, and no function or
timing path of the block passes through them (the specification, section
11).

11.1 Clusters
-------------

Every cluster holds the cells given below. The function is the word that
the cell's name carries. Every master is one that the design already uses,
in LVT but for the branch buffer. That buffer is SLVT, because the long
branch was the one path of release 1.3's change that needed SLVT to meet
666 ps (record R23).

======== ==================== ===== ==========================================
Function Master               Count Use
======== ==================== ===== ==========================================
sdfh     SDFHx1_ASAP7_75t_L   1     scan flip-flop, output QN only
inv      INVx1_ASAP7_75t_L    2     inversion, true output of the flip-flop
nand2    NAND2x1_ASAP7_75t_L  2     products, two-input select
nor2     NOR2x1_ASAP7_75t_L   2     sums
aoi21    AOI21x1_ASAP7_75t_L  1     AND-OR inverting, read-back
oai21    OAI21x1_ASAP7_75t_L  1     OR-AND inverting, load-enable select
xor2     XOR2x1_ASAP7_75t_L   1     parity, compare
hold     HB2xp67_ASAP7_75t_L  1     hold delay, the cell of the hold repair
buffer   BUFx2_ASAP7_75t_L    1     local fan-out
branch   BUFx6f_ASAP7_75t_SL  1     one hop of a long branch
tie      TIELOx1_ASAP7_75t_L  1     holds every input of the cluster low
======== ==================== ===== ==========================================

One cluster serves a local change of the size of release 1.3's, a
flip-flop with its next state and its read-back. A load-enable next state
is the OAI21 on the enable, the flip-flop's QN and a NAND2 of enable and
data. A read-back AND-OR is the AOI21 and an inverter, and the other
inverter gives the flip-flop a true output. The SDFHx1 has no reset pin, so
a register that must reset takes the reset into its next state, as the
block's own registers do. A larger change takes cells from neighbouring
clusters.

The spares are sized at 1.5% of the standard-cell area of release 1.3,
9,132.6 um2, which gives the counts below. The area sets the count, since
56 clusters already meet the distance rule of section 11.2.

=========== ======= ====== ==========
Item        Cluster Block  Area
=========== ======= ====== ==========
Spare cells 13      1,183  136.66 um2
Tie cells   1       91     3.98 um2
Tie nets    1       91
=========== ======= ====== ==========

The spare cells take 1.50% of the 1.3 cell area. They draw only leakage,
since every input is tied. The workload power of R26 at 714 ps exceeds
that of release 1.3 by 0.005 mW, all of it leakage, which is the spares'
share at sign-off's power corner.

11.2 Placement and distance
---------------------------

The clusters stand in the channels between the macro columns, in the
zones west and east of them and in the rows above the macros. A spare is
placed only where no M1, V1, M2 or V2 shape of any net crosses its site, so
no existing wire was moved for it. The cells of a cluster lie in at most
five rows, and the largest cluster spans 7.9 um by 1.35 um.

Every flip-flop of the design lies within a set distance of the centre of
a complete cluster. Distance is measured as wire (Manhattan) from the
flip-flop's cell centre to the centre of the box around the cluster's
cells. The limits and the worst distances of the layout are given below.

===== ====== ============================================== ====================
Limit Count  Worst                                          Flip-flops
===== ====== ============================================== ====================
25 um 2,173  25.0 um, ``u_table_port.stat[3][24]``          control logic: table
                                                            port, AXI slave,
                                                            checker, disposition
                                                            and lane arbitration
50 um 11,580 41.0 um, ``g_walker[6].u_walker.node[21]``     every other
                                                            flip-flop
===== ====== ============================================== ====================

The rule holds for all 13,753 flip-flops, with no exception. It is
measured to flip-flops only, so a change far from any flip-flop, such as a
gate beside a macro, can find its nearest cluster further away. The spare
check measures the rule again on the layout (``make spare-check``).

11.3 Spare map
--------------

The spare map, ``spare_map.tsv``, lists every spare and tie cell of the
layout, one a line. ``make spare-map`` writes it from the final DEF of the
spare database into ``build/flow/views/spares``, beside the hand-off views,
with the columns given below.

========== ===================================================================
Column     Content
========== ===================================================================
instance   cell name, ``spare_cNNN_FUNCTION_K`` or ``spare_cNNN_tie``
master     library cell
function   flip-flop, inverter, NAND2, NOR2, AOI21, OAI21, XOR2, hold delay,
           buffer or tie low
cluster    ``cNNN``, numbered by the centre's y and then x
x_um, y_um lower-left corner of the cell in um, block coordinates at R0
orient     orientation of the cell
tie_cell   the cluster's tie cell
tie_net    the net that the tie cell drives, ``spare_cNNN_low``
use        from release 1.5: ``free``, or the net that a used spare drives
           (``make metal-spare-map``)
========== ===================================================================

The map gives both buffers of a cluster as buffer, and the branch buffer is
told by its master and by the word ``branch`` in its name. A summary beside
the map counts the clusters, the cells of each function and the spare
inputs found on their tie net. The map fails, and leaves no file, when a
cluster lacks its tie cell or a tie cell drives no net.

11.4 Metal-only changes
-----------------------

A change built from the spares alters wiring and nothing else. Every cell
keeps its master, place and orientation, and every fill and decap cell
stays, so the base layers of release 1.4 stand unchanged. Sign-off's frozen
check calls this item ``base_layers``. The change may alter the wiring of
signal nets on M1 to M7 and the vias V1 to V6 between them. Signals route
on M2 to M7, and M1 carries the cell pins and the access to them. The power
grid (rails on M1 and M2, straps on M5 to M9), the supply pins on M9 and the
signal pins on M4 and M5 stay as released.

Each spare input that the change uses is cut off its cluster's tie net
where the tie wire meets the pin, on M1 or M2, and wired to its new net.
Inputs left unused stay on the tie net, and the tie cell stays. An output is
open until the change wires it. Every net that the change does not touch
keeps its wiring.

A signal that must cross more than 75 um is carried by the branch buffers
(SLVT BUFx6f) of the clusters on its way, each hop at most 75 um and each
cluster nearer the end than the last. The branch of release 1.3, 294 um
from ``MISS_DROP`` to the punt gate, runs through four clusters with a
longest hop of 74.7 um (record R25, section 4). Placement estimates gave
such a branch about 59 ps of setup slack at 666 ps (record R23), but no
branch through the spares has been timed, so every change must be timed
after routing at both grades.

11.5 Clock and scan of a spare flip-flop
----------------------------------------

A spare flip-flop is clocked by cutting its CLK off the tie net and joining
it to a leaf clock net (``clknet_leaf_*``) near it. The leaf must clock no
port register. The port registers lie 0.1 ps inside sign-off's skew bar at
666 ps (33.2 ps against 33.3 ps in record R24), and a sink added to their
leaf can push them past it. The leaf check of release 1.3 (``make
eco-leaf``) finds the leaf of a named register, counts the registers on it
and fails when a port register is among them. It reads the routed netlist
of release 1.2, so a change on release 1.4 runs it on the 1.4 netlist,
where the leaf ``clknet_leaf_129_core_clk`` also clocks ``MISS_DROP``.
Every other clock net keeps its wiring.

The flip-flop goes on a scan chain or stays off every chain, with the
connections given below.

=========== ==================================================================
Choice      Connections
=========== ==================================================================
On a chain  SI from the QN of one element, QN to the SI of the next element
            of the same chain, both on the spare's leaf, and SE on the scan
            enable net of those elements. The chain is one element longer.
Off chains  SE and SI stay on the tie net, so the flip-flop always takes D.
            It is not scanned.
=========== ==================================================================

The SDFHx1 has only the output QN, so each element of a chain inverts, and
a chain of odd length is inverted (section 5.2). One more element turns the
polarity of its chain, as release 1.3 did for chain 2, and a test program
must take the new length and polarity into account.

11.6 Keeping the spares
-----------------------

The spares drive nothing, so any step that removes unloaded cells, removes
or merges buffers, resizes cells or rebuilds fill would take them out or
change them. In the block's database the spare and tie cells (``spare_*``)
and the tie nets (``spare_*_low``) are marked do-not-touch. The DEF and the
netlist do not carry the mark, so a chip flow that reads the block's DEF or
netlist, and not only its abstract and models, must set it by the name
pattern and must keep repair, sizing, buffer removal and fill steps off
these cells and nets. Fill put back beside the spares is named
``fill_for_spare_N`` and never matches the pattern.

11.7 Test
---------

The scan test does not cover the free spares. They are on no chain and
their inputs are tied, so the test neither sets nor observes them. Any spare
that a change brings into use therefore needs a test of its own, as well as
a scan shift simulation of any chain that it joins. Section 13 gives the
spares that release 1.5 uses and the chain that it changes.

12. Changes from release 1.3
============================

Release 1.4 adds the spare clusters of section 11 to the database of
release 1.3 and changes no RTL. The function, every port cycle, the outline,
the 1,447 signal pins and the 80 supply shapes on M9 are those of release
1.3, and the pin check compares the abstract with the pin plan. No existing
cell was moved, removed or resized, and no existing net's wiring changed.
Under the spares 837 fill and decap cells were taken out, and 889 were put
back in the same rows.

The views of release 1.4 are written from the spare database. They are the
same set as before (section 6.1), and the spare map stands beside them
(section 11.3). The netlist view holds the 1,274 spare and tie cells and the
91 tie nets. No spare lies on a path from or to a port, so the Liberty
models gain no arc. The hand-off timing, the model checks and the top check
run on these views as before, and record R26 gives their results.

Every clock net keeps the wiring of release 1.3 exactly, with none allowed
to differ, and the spare flip-flops are no clock sinks, so the insertion
delays of section 3.2 need no new balancing at the chip. The 16 scan chains
are those of release 1.3.

The figures are listed below, release 1.3 from R24 and release 1.4 from
R26, at 714 ps where a figure depends on the period.

==================================== ============== ======================
Figure                               Release 1.3    Release 1.4
==================================== ============== ======================
Middle, ``core_clk``, ``SS_eol``     277.9 ps       277.9 ps
Middle, ``axi_clk``, ``SS_eol``      284.1 ps       284.1 ps
Middle, ``core_clk``, FF             177.0 ps       177.0 ps
Middle, ``axi_clk``, FF              184.0 ps       184.0 ps
Setup at ``SS_eol``, 714 ps          +54.0 ps       +54.0 ps
Setup at ``SS_eol``, 666 ps          +6.0 ps        +6.0 ps
Hold at FF, func and shift           +10.9, +10.9   +10.7, +10.9 ps
Port registers from the mean, 666 ps 33.2 ps        33.2 ps
Cells added for hold                 3,286          3,286
Spare and tie cells                  none           1,274, 140.64 um2
Standard cells                       54,235         55,509
Standard-cell area                   9,132.6 um2    9,273.2 um2
Power, workload at 714 ps            133.16 mW      133.17 mW
==================================== ============== ======================

13. Changes from release 1.4
============================

Release 1.5 adds the control bit ``CTRL.PROTO_DROP`` (interface
description, ``CTRL`` and the reason table). It is built from the spares of
section 11 by a metal-only change: no cell of release 1.4 was added,
removed, moved or resized, fill and decap included, and the base layers,
the outline, the 1,447 signal pins, the 80 supply shapes on M9 and the power
grid are those of release 1.4. The plan is record R27 and the release run
record R28.

13.1 Spares used and left
-------------------------

The change uses 18 spares of 10 clusters, named in the spare map's
``use`` column by the net that each now drives. The new register is the
flip-flop of cluster c062, beside the table port's read word; its next
state, read-back and the head of the branch are in c062, c080, c051, c055
and c036, and the branch to the punt select of the disposition record runs
through the branch buffers of c062, c055, c034, c022, c013 and c005 to the
select gates in c007. No hold delay cell was used.

======== ========================================= ====
Cluster  Spares used                               Used
======== ========================================= ====
c005     branch buffer                             1
c007     inverter, AOI21                           2
c013     branch buffer                             1
c022     branch buffer                             1
c034     branch buffer                             1
c036     inverter, NAND2                           2
c051     buffer                                    1
c055     branch buffer, buffer                     2
c062     flip-flop, inverter, NAND2, OAI21, branch 5
         buffer
c080     NAND2, NOR2                               2
======== ========================================= ====

The spares left are counted below by function; every one of them is still
tied as in release 1.4, and the 81 clusters not named above are complete.

========== ====== ==== ====
Function   In 1.4 Used Left
========== ====== ==== ====
flip-flop  91     1    90
inverter   182    3    179
NAND2      182    3    179
NOR2       182    1    181
AOI21      91     1    90
OAI21      91     1    90
XOR2       91     0    91
hold delay 91     0    91
buffer     91     2    89
branch     91     6    85
All        1,183  18   1,165
========== ====== ==== ====

13.2 Masks changed
------------------

The change alters signal wiring on M1 to M7 and the vias V1 to V6, the
layers that section 11.4 allows. Every layer below M1, M8, M9, the vias V7
and V8, the power grid and the pins are equal to those of release 1.4,
shape by shape (``make metal-base-layers``). A chip team that orders masks
for release 1.5 from release 1.4 orders M1 to M7 and V1 to V6 only.

13.3 Clock
----------

The register is clocked from ``clknet_leaf_129_core_clk``, an ungated
``core_clk`` leaf that also clocks ``u_table_port.read_word[3]`` and
``MISS_DROP`` and no port register. Every other clock net keeps the wiring
of release 1.4. The leaf's other sinks moved by up to 2.2 ps at ``SS_eol``
and 1.2 ps at FF (record R28), where 1 ps was aimed at; the middles of
section 3.2 are those of release 1.4 to 0.1 ps (section 13.5), so the chip
needs no new balancing.

13.4 Scan
---------

The register joins chain 1 at position 566, between
``u_table_port.read_word[3]`` and ``u_table_port.bift_id[35]``, with the
scan enable of those elements. Chain 1 is now 894 long and keeps the bit
it shifts (polarity true), where it was 893 long and inverted; every other
chain is as in release 1.4 (section 5.2). A test program for release 1.5
must take the new length and polarity of chain 1 into account.

13.5 Figures
------------

The figures are listed below, release 1.4 from R26 and release 1.5 from
R28, at 714 ps where a figure depends on the period and at 666 ps where
named.

==================================== ============== ======================
Figure                               Release 1.4    Release 1.5
==================================== ============== ======================
Middle, ``core_clk``, ``SS_eol``     277.9 ps       277.9 ps
Middle, ``axi_clk``, ``SS_eol``      284.1 ps       284.1 ps
Middle, ``core_clk``, FF             177.0 ps       177.0 ps
Middle, ``axi_clk``, FF              184.0 ps       184.0 ps
Setup at ``SS_eol``, 714 ps          +54.0 ps       +56.3 ps
Setup at ``SS_eol``, 666 ps          +6.0 ps        +8.3 ps
Hold at FF, func and shift           +10.7, +10.9   +10.6, +10.9 ps
Port registers from the mean, 666 ps 33.2 ps        33.2 ps
Clock slew at registers, TT          38.6 ps        41.1 ps
Worst data slew, ``SS_eol``          126.7 ps       128.2 ps
Cells added for hold                 3,286          3,286
Spares used                          none           18, 2.10 um2
Standard cells                       55,509         55,509
Standard-cell area                   9,273.2 um2    9,273.2 um2
Power, workload at 714 ps            133.17 mW      133.18 mW
Scan flip-flops, chains              13,753, 16     13,754, 16
==================================== ============== ======================

The worst clock slew at TT is now at the new register's clock pin, on the
leaf that it joined, and stays under sign-off's 60 ps. The worst data slew
is on the ``CTRL`` address decode, which the read-back of bit 2 now also
loads.
