.. ===========================================================================
.. r13_hold_recovery.rst : hold-cell recovery in the frozen outline
.. ===========================================================================

=====================================
R13 Hold-cell recovery in the outline
=====================================

1. Runs
=======

Each idea of record R12 was built to GDS as a variant of the flow (about
100 s a layout on four threads) and judged on the routed layout, because
the flow takes the layout from the tree to detailed routing in under two
minutes. Each layout was timed in one-corner sessions at FF and SS_eol with
sign-off's extraction, as the hand-off timing does (these reproduce
sign-off's slack of release 1.0 to 0.01 ps), and counted with the census of
record R12. The first release candidate was rebuilt from the committed
scripts on commit ``24e4a7a`` and judged by a whole sign-off, and the
release layout on commit ``fbd850d`` by sign-off's slack check.

The targets were at most 4,000 hold cells and at most 316.3 um2 of them,
half of release 1.0's 632.61 um2, a standard-cell area that falls by at
least the hold area saved, workload power at or below 133.7 mW, setup of at
least +15 ps at SS_eol, hold of at least +10 ps at FF in both modes, and
each clock's middle within 5 ps of 178.8 and 185.2 ps at FF and 279.0 and
283.3 ps at SS_eol.

2. Attempts
===========

Three different fixes were built. The figures of each layout are listed
below (ps, cells and um2).

======== ================================ ===== ====== ====== ===== ===== ===== ===== ======
Layout   Change                           Cells Area   Setup  Hold  Core  AXI   Core  AXI
                                                       SS_eol FF    FF    FF    SS    SS
======== ================================ ===== ====== ====== ===== ===== ===== ===== ======
R11      release 1.0                      8,142 632.61 +17.8  +10.3 178.8 185.2 279.0 283.3
hdr      header registers 50 ps early     7,159 552.38 +15.3  +9.3  223.7 230.4 345.2 356.4
         as skew of the tree builder
hdr2     header leaves hung higher on     7,892 627.98 +7.1   +13.0 180.2 185.3 280.2 283.3
         the tree
hdr3     own header branch from the net   6,853 530.51 -50.3  -33.3 195.2 211.9 296.8 327.5
         that arrives 50 ps early
hb       delay cells in every repair      6,794 438.97 +22.0  +11.0 172.4 175.0 263.3 271.9
hbexact  and only missed ends padded      4,390 298.19 +26.8  +5.2  172.6 174.3 263.7 271.2
a1       delay cells in hold repair       5,092 360.97 -3.4   +11.5 180.4 184.2 280.5 281.9
         only, missed ends padded
a2       margins 8 / -1 / 13 ps           4,408 316.79 +2.8   +10.8 177.8 184.3 277.6 282.2
a4       and setup kept after routing     4,409 316.85 +22.7  +10.8 177.8 184.3 277.6 282.2
a5       route margin 12 ps               4,098 298.63 +25.0  +10.5 177.8 184.3 277.6 282.2
a3       a1 with SRAM clock gates one     4,965 348.36 +3.7   +9.2  184.4 184.3 286.7 281.8
         tree level up
g1       delay cells free on global       4,256 300.35 +21.6  +9.5  179.4 183.8 279.6 281.6
         routes
g2       no hold repair on global routes  3,776 268.90 +19.2  +9.6  178.3 184.6 278.0 282.4
g4       and route margin 12.5 ps         3,964 280.24 +19.2  +10.5 178.3 184.6 278.0 282.4
g5       route margin 13 ps               4,122 289.85 +19.2  +10.5 178.3 184.6 278.0 282.4
m135     route margin 13.5 ps             4,256 297.80 +19.2  +11.4 178.3 184.6 278.0 282.4
======== ================================ ===== ====== ====== ===== ===== ===== ===== ======

* Early header registers (hdr, hdr2, hdr3). The header class fell from
  3,124 to 195 cells in hdr3, since the input paths met hold with no
  buffer once the registers' late edge met the reference's early edge. But
  the registers sit 276 um from the clock pin. Asked for as skew, the tree
  builder built every other register 45 ps later instead, and moved both
  middles out of their window. Leaves hung on higher nets loaded those nets
  and came out later, not earlier. A branch of its own reached 50 ps early
  only from the root net, whose long new wire slowed the whole tree by
  16 ps, and the registers' early outputs then needed 1,450 more cells
  downstream. The fix is limited by the distance from the clock pin, which
  the frozen pins keep.
* Delay cells in every repair (hb, hbexact). The repair on the placement
  took delay cells as repeaters (1,490 of them in hbexact), which the census
  counts as hold cells, and which changed the placement and so the trees:
  both middles fell by 6 to 16 ps. hbexact reached the area target with
  4,390 cells, but its hold at FF was +5.2 ps.
* Delay cells in hold repair alone, padding only the ends that miss their
  margin (a and g layouts). The placement and the trees stay those of
  release 1.0, so the middles stay within 1.5 ps. Two limits remain. The
  flow's own session reads port paths at FF up to 2.5 ps better than
  sign-off's, since it chooses the budgets' reference register for both
  corners at once, so the margin after routing must exceed 10 ps. And hold
  padding took setup slack on ``rep_ready`` paths (a2, +2.8 ps) until the
  repair after routing was given a setup margin of 20 ps (a4).

The hold margin after routing costs about 300 cells a picosecond here.
12 ps (g2) missed hold by 0.4 ps in these sessions, and 12.5 ps (g4) held
+10.46 ps in the functional mode and +10.19 ps in shift mode. g4 became the
first release candidate, and a whole sign-off passed on it, but sign-off
read its hold at FF as +9.60 ps (func) and +9.11 ps (shift) at
``hdr_data[738]``. Sign-off's session of one corner chooses another
reference register for the port budgets than these sessions did, and reads
the header inputs about 1 ps worse. The route margin was raised to 13.5 ps
(m135), for which sign-off's slack check reads +10.57 ps and +10.08 ps at
``hdr_data[294]``. The hold target of release 1.0 is met, and the release
layout has 4,256 cells added for hold.

The target of at most 4,000 hold cells is therefore missed by 256 cells,
after the three fixes above, and stays open. What limits it is the hold of
the header inputs at sign-off: their 0 ps minimum delay counts from the
early edge of a reference register that the flow cannot see as sign-off
does, so the margin after routing that covers them pads every other end as
well. Padding only the few ends that sign-off reads under 10 ps, by an ECO
on the routed layout, would keep the count of g4; it was not built.

3. Pins and placement
=====================

The pin plan first fixed every pin in the floorplan. The stock flow then
skips its first global placement, and the placement and trees changed
although every pin stood where it had: the core_clk tree came out 14 to
31 ps later at SS_eol in three tries (a global placement of its own in the
scan hook, the same with ``-skip_io``, and the pins fixed in the pin
placement step without the edge constraints). The pins are now fixed just
before the stock pin placement, and the floorplan keeps the edge
constraints of release 1.0. The floorplan and first placement databases
then equal those of release 1.0 (same digests in the stage logs), and the
trees come out as in release 1.0. The pin check passes on the new abstract.

4. Release layout
=================

The release layout against release 1.0 is listed below. Slack comes from
sign-off's slack check, the middles from the one-corner sessions, and the
counts from the census.

=============================== ============ ============ ============
Figure                          R11          g4           Release
=============================== ============ ============ ============
Hold cells                      8,142        3,964        4,256
Hold-cell area                  632.61 um2   280.24 um2   297.80 um2
Standard cells                  59,235       54,855       55,125
Standard-cell area              9,558.62 um2 9,170.6 um2  9,186.6 um2
Setup, func, SS_eol             +17.79 ps    +19.22 ps    +19.22 ps
Hold, func, FF                  +10.33 ps    +9.60 ps     +10.57 ps
Hold, shift, FF                 +10.33 ps    +9.11 ps     +10.08 ps
Power, workload                 133.7 mW     133.2 mW     see R16
Middle core_clk, FF and SS_eol  178.8, 279.0 178.3, 278.0 178.3, 278.0
Middle axi_clk, FF and SS_eol   185.2, 283.3 184.6, 282.4 184.6, 282.4
=============================== ============ ============ ============

The release layout's standard-cell area fell by 372.0 um2, more than the
334.8 um2 of hold cells saved. Its census by class and the sign-off figures
are in the release record, R16.

5. What was not checked
=======================

The layouts of section 2 were judged by the one-corner sessions and the
census alone, not by sign-off. The header branch and the early SRAM clocks
were built once each; a branch from a tree net built for it, with the
middles restored by delay in the common part, was not tried. The scan
chains keep their order of release 1.0.
