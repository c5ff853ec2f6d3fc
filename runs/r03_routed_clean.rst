.. ===========================================================================
.. r03_routed_clean.rst : first routed layouts and the clock tree
.. ===========================================================================

==============================================
R03 Routing, clock tree and hold buffers
==============================================

1. Runs
=======

Five layouts (A to E) of the 01:36 netlist went to detailed routing, each
with one group of justified changes. Setup is at SS_eol and hold at FF,
with extracted parasitics after routing.

===== =============================================== ======== ============
Run   Change                                          Hold buf Final setup
                                                               / hold (ps)
===== =============================================== ======== ============
A     flow SDC, macro stack gap, trunk layers         8,557    +14.1 / +7.9
B     SLVT clock buffers, axi_clk matched to core_clk 6,664    +26.8 / +9.0
C     netlist with the clock-gating exception         7,905    +19.0 / +4.2
D     scan chains reordered by clock leaf, hold       7,450    +34.9 / +8.2
      margin 4 ps, hold repair after routing
E     a buffer at each scan chain's end               6,823    +26.2 / +7.0
===== =============================================== ======== ============

2. Causes and fixes
===================

* Stacked macros had 22 M4 spacing markers at their lowest pins. A gap of
  2.16 um between stacked macros removed them.
* Nets that feed only clock gates were routed as leaves on M2 to M4, so
  only 78.0% of the trunk lay on M5 to M7. They now get M5 to M7 by name,
  and the share rose to 98.8%.
* Hold buffers came mostly from the 8% late derate on clock cells, which
  spreads early and late arrivals. SLVT clock buffers cut the insertion
  delay by about 10% and the hold buffers by 23%. Reordering the chains by
  clock leaf after the tree cut the links that cross leaves from 3,120 to
  2,031.
* Synthesis tied the test enable of every inferred clock gate low. The scan
  swap now connects them to scan_en, or 8,900 registers would not shift.

3. Result
=========

Run E passed sign-off's slack, electrical and clocks checks (65 of 65
items): setup slack 25.7 ps at SS_eol, hold 7.05 ps at FF, clock skew
39 ps, port skew 20 ps, clock slew 42 ps at TT.

4. Left open
============

The header input registers still take about 2,000 hold buffers, because
the specification's minimum input delay of 0 counts from the mean clock
arrival and the late clock derate delays the capture. Building those
registers early in the tree made the whole tree 90 ps later.
