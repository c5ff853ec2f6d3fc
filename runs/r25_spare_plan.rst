.. ===========================================================================
.. r25_spare_plan.rst : plan of the spare clusters on the 1.3 database
.. ===========================================================================

=========================================
R25 Plan of the spare clusters on 1.3
=========================================

1. What was read
================

The plan was made from the routed 1.3 layout (DEF digest 693dd556, record
R24), from the cell census of that DEF, and from the cells and slacks of the
1.3 change (record R23). The sites, counts and distances below are those
that ``scripts/spare_plan.py`` printed on its first complete run on that
DEF (``make spare-plan``), before the first insertion run. The cluster mix
is ``flow/spare_mix.tsv`` and the rules are in ``flow/spare_settings.mk``.

2. Mix of a cluster
===================

Every cluster holds the cells in the table below. Each master is one that
the design already uses for its function, in the LVT flavour, at the
smallest drive that synthesis may map (the variants named ``xp`` are barred
from it). The hold cell and the two buffers are those that the 1.3 change
used (HB2xp67, BUFx2, BUFx6f). The counts of the 1.3 layout are given for
comparison.

========== ========================= ===== ================================== =========
Function   Master                    Count Use                                In 1.3
========== ========================= ===== ================================== =========
sdfh       SDFHx1_ASAP7_75t_L        1     the design's own scan flip-flop    13,594
inv        INVx1_ASAP7_75t_L         2     inversion, polarity of QN          5,700
nand2      NAND2x1_ASAP7_75t_L       2     products, a two-input select       219
nor2       NOR2x1_ASAP7_75t_L        2     sums                               536
aoi21      AOI21x1_ASAP7_75t_L       1     AND-OR inverting, read-back        18
oai21      OAI21x1_ASAP7_75t_L       1     OR-AND inverting, select           204
xor2       XOR2x1_ASAP7_75t_L        1     parity, compare                    219
hold       HB2xp67_ASAP7_75t_L       1     hold delay, as the hold repair     702
buffer     BUFx2_ASAP7_75t_L         1     local fan-out                      2,017
branch     BUFx6f_ASAP7_75t_SL       1     long branch, SLVT twin             508
tie        TIELOx1_ASAP7_75t_L       1     ties every input of the cluster    19
========== ========================= ===== ================================== =========

One cluster serves a local change of the size of 1.3's: a flip-flop with a
next state and a read-back. 1.3 built MISS_DROP's next state from an OA33
behind an inverter and a hold cell, and its read-back from an inverter and
an AO21. From the spares, a load-enable next state is a NAND2 of the enable
and the data into an OAI21 whose other inputs are the enable and the
flip-flop's QN, the AO21 of the read-back is an AOI21 and an inverter, the
QN output is turned by the second inverter, and the hold cell of the
flip-flop's input is the cluster's HB2xp67.

Only the branch buffer has an SLVT twin. R23 timed every local path of the
change with 100 ps or more of setup slack at 666 ps (109 to 215 ps), which
LVT gates keep, while the branch to the punt gate gave 10 ps with LVT
BUFx3 at 90 um and 59 ps with four SLVT BUFx6f at 75 um or less. The BUFx6f
of each cluster is therefore SLVT; no other master is.

3. Count from area
==================

The standard-cell area of 1.3 is 9,132.6 um2 (record R24). The spares are
planned at 1.5% of it, the middle of the range asked for, so the count is
set by area and not by the distance rule, which 56 clusters meet.

======================== ========= ========= =========
Item                     Cluster   Clusters  Area um2
======================== ========= ========= =========
Spare cells              13        1,183     136.66
Tie cells                1         91        3.98
All added cells          14        1,274     140.64
Share of 9,132.6 um2                         1.50%
======================== ========= ========= =========

4. Placement
============

The planner counts the free sites of the 1.3 layout, where fill and decap
cells stand, in each region between the macro columns. A site is counted
clock-clean where no M1, V1, M2 or V2 shape of a clock net crosses it, and
clean where no such shape of any net crosses it (wires and vias widened by
45 nm on each side, patches as drawn). Macro columns that stand back to
back count as one column here, so the 17 columns of the floorplan form 10.
Channel 0 lies west of the first column and channel 10 east of the last;
the columns' own regions are the rows above and below their macros. The
table gives the sites and the clusters placed.

================= ========== =========== ========= ========
Region            Free       Clock-clean Clean     Clusters
================= ========== =========== ========= ========
Channel 0         504,171    502,473     454,986   9
Channel 1         48,288     47,307      30,942    6
Channel 2         55,837     55,023      32,015    7
Channel 3         69,109     68,788      44,540    5
Channel 4         66,895     66,489      39,080    4
Channel 5         97,433     97,190      70,426    3
Channel 6         64,000     63,584      54,344    3
Channel 7         75,437     74,287      61,562    7
Channel 8         77,202     76,376      61,595    6
Channel 9         26,155     25,510      20,561    3
Channel 10        190,582    189,487     161,640   10
Above column 0    89,104     89,017      82,375    0
Above column 1    64,264     63,442      48,145    3
Above column 2    48,055     47,684      38,470    1
Above column 3    62,111     61,806      53,102    1
Above column 4    43,274     43,157      37,655    0
Above column 5    127,799    127,687     123,140   1
Above column 6    155,888    153,437     126,310   6
Above column 7    112,710    109,179     63,054    7
Above column 8    53,030     51,147      29,076    6
Above column 9    65,760     64,089      39,287    3
================= ========== =========== ========= ========

Every channel holds clean sites for several clusters, so spares go only
into clean sites, under no wire of M1 to V2 of any net. A cluster is packed
into the clean runs of at most five rows around its anchor, within 4 um of
it on either side, widest cell first (largest extent 7.8 um by 1.1 um).

Distance rule. Every placed flip-flop of the design lies within 50 um,
measured as wire (Manhattan), of the centre of a complete cluster, and every
flip-flop of the control logic (table port, AXI slave, checker,
disposition and lane arbitration: 2,173 flip-flops) within 25 um. The
centre of a cluster is the centre of the box around its cells, and the
distance is taken to the flip-flop's cell centre. The rule holds for all
13,753 flip-flops, so no exception is needed. The worst distances are
41.0 um (``g_walker[6].u_walker.node[21]``) and, in the control logic,
25.0 um (``u_table_port.stat[3][24]``).

The planner first chose clusters until the rule held (56), then added the
rest where they shorten the distance of most flip-flops, each control
flip-flop weighted twice, with cluster centres at least 15 um apart. The
table counts the clusters by the module of their nearest flip-flop; the
control logic has 23 clusters for 2,173 flip-flops (one for 94), the rest
68 for 11,580 (one for 170).

================= ============ ========
Module            Flip-flops   Clusters
================= ============ ========
u_table_port      631          7
u_axi_slave       361          3
u_checker         280          2
u_disposition     498          4
u_lanes           403          7
g_walker          8,393        40
u_counters        1,220        9
u_ctx_lookup      954          7
u_ingress         558          6
u_route_lookup    447          6
u_reset, u_steer  8            0
================= ============ ========

Long branch. A branch such as 1.3's, 294 um from MISS_DROP
(67.554, 184.950) to the punt gate (183.276, 6.480), is built from the
branch buffers of the clusters on its way, each hop at most 75 um and each
cluster nearer the end than the last. The planner finds four clusters
(at 99.7 147.3, 139.3 112.2, 182.1 83.8 and 183.2 15.1), a path of
294.2 um, equal to the direct distance, with a longest hop of 74.7 um. That
is R23's branch: four SLVT BUFx6f at 75 um or less, which R23 estimated at
59 ps of setup slack at 666 ps on placement estimates. The branch through
the spares is expected to meet 666 ps with about that slack; it was not
timed as a spare branch.

5. Ties and marks
=================

Each cluster's TIELOx1 drives one net (``spare_cNNN_low``) that holds every
input of the cluster's cells low: 25 inputs, among them the flip-flop's
clock, data, scan input and scan enable, so the clock tree and the scan
chains stay as in 1.3. Outputs stay open. Every spare and tie cell is
named ``spare_cNNN_FUNCTION_K`` or ``spare_cNNN_tie``, and the cells and
tie nets are marked do-not-touch in the database, so that no repair,
sizing or clean-up stage removes or changes them. Fill put back is named
``fill_for_spare_N`` and never matches the spare pattern.

6. Counts for the run
=====================

The run must give these counts. Sign-off's ``cells_added`` goal is the
added cells, and its ``nets_rerouted`` goal the sum of new and changed
nets.

================================ ======== ===============================
Count                            Planned  Goal
================================ ======== ===============================
Spare cells added                1,183
Tie cells added                  91
Cells added (logic)              1,274    cells_added at most 1,274
Cells moved, removed, resized    0        0 each
Fill and decap cells taken out   837
Fill and decap cells put back    890      in the rows of the spares only
New tie nets                     91
Existing nets whose wiring       0
changes
Nets routed again                91       nets_rerouted at most 91
================================ ======== ===============================

7. Differences found by the first run
=====================================

The first insertion run put back 889 fill cells, one fewer than planned.
The planner had counted each removed fill cell's gap apart, while the fill
stage fills the merged gap where two removed cells abut. The planner now
merges the gaps and gives 889, which the spare check compares with the
layout; the other counts of the first run equal the plan.

Three statements of this record were corrected after the first run, none
of them a count. Section 2 first gave the next state as three NAND2 gates
and an inverter, which a cluster does not hold, and said that each master
was the one the design uses most, which is not so for the hold cell, the
XOR and the buffer. Section 4 first said that every shape was widened,
where patches are taken as drawn, and did not say that back-to-back macro
columns count as one.
