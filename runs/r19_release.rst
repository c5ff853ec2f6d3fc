.. ===========================================================================
.. r19_release.rst : release run of release 1.1
.. ===========================================================================

===============
R19 Release run
===============

1. Run
======

The deck draws of record R18 ran first on the release layout of record R17
(DEF digest ``450877e1``). The whole sign-off then ran with ``--record`` on
that layout in the development tree (commit ``2928ad8``): SIGNOFF PASS, 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), in 16 minutes at 14 threads. Commit ``4ae0256`` holds its
``runs/signoff.csv``.

Then ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8 SIGNOFF_CORES=12``
ran on a clean clone of commit ``4ae0256`` with an empty build folder: kit,
synthesis, the flow to GDS with the hold ECO, the picture, the hand-off
views, the whole sign-off under its release bars, then the project's own
checks. It took 1,976 s (32.9 minutes), 865 s of them in sign-off, and
rebuilt the recorded layout (DEF digest equal). Sign-off gave SIGNOFF PASS
(29 passed), but the own checks gave 21 passed and 1 failed: the bad-input
case of the views' comparison with sign-off (``handoff-bad``). That case
left the core clock's hold uncertainty out of the views' functional
constraints and expected the worst FF hold to move by over 2 ps; it moved
by 0.61 ps (11.26 against 10.65 ps), because an AXI input path, untouched
by that uncertainty, now lies within 1 ps of the worst core path. The
comparison itself had passed on the real views (section 2). The case now
leaves every hold uncertainty out, within and between the clocks, and the
comparison then fails by 7.90 ps, as it must (commit ``60f4720``).

The release run was then made again in the same way on a clean clone of
commit ``60f4720``, which changes nothing that the layout or sign-off
reads. It took 1,823 s (30.4 minutes), 833 s of them in sign-off, and
rebuilt the recorded layout again (DEF digest equal).

2. Verdict
==========

The last lines of the sign-off report of the second release run::

    PASS  drc          3 of 3 items passed, 826 s
            note: the deck ran on 220 of the die's 1100 windows; --seed draws others
            note: 89386 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bfer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed ``22 passed, 0 failed``. The comparison of
the views' stand-alone timing with sign-off's slack, and its bad-input
case, read::

    func   setup  SS_eol       19.22      19.22    +0.00  pass
    func   hold   FF           10.55      10.65    -0.10  pass
    shift  setup  SS_eol     5666.08    5666.23    -0.15  pass
    shift  hold   FF           10.90      10.87    +0.03  pass
    handoff_compare: 4 of 4 within 2 ps

    func   hold   FF           18.55      10.65    +7.90  FAIL (over 2 ps)
    handoff-bad-timing: the comparison failed, as it must

The top check, the insertion delays, the pin check, the census, the ECO's
bad-input case and every other bad-input case passed.

3. Figures
==========

The figures of the release are listed below. Slack, skew, slew, IR, power,
cell count and area come from the sign-off report, and the rest from the
own checks named.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Setup, func                     +19.2 ps SS_eol, +114.9 ps TT, +149.5 ps FF
Setup, shift                    +5,666 ps SS_eol
Hold, func                      +20.2 ps SS_eol, +15.6 ps TT, +10.6 ps FF
Hold, shift                     +24.4 ps SS_eol, +16.7 ps TT, +10.9 ps FF
Clock slew                      39.4 ps at TT (sign-off, bar 60 ps); 61.8 ps
                                at SS_eol and 57.3 ps at FF over every clock
                                pin (hand-off timing)
Data slew                       146.0 ps at SS_eol (limit 150 ps), at
                                ``rebuffer17095/Y``
Port skew                       12.8 ps (core_clk), 7.6 ps (axi_clk), SS_eol
Mean clock arrival, func        278.0 ps and 282.4 ps at SS_eol, 178.3 ps and
                                184.6 ps at FF (``core_clk``, ``axi_clk``)
Static IR drop                  VDD 11.9 mV (1.70%), VSS 10.9 mV (1.56%)
Power, workload at 714 ps       133.2 mW, 109.7 mW of it in the macros
SLVT share                      11.8% of cells (outline check)
Clock trunk on M5 to M7         98.7% (trunk report)
Standard cells, area            54,542, 9,152.0 um2
Cells added for hold            3,657, 261.9 um2 (census)
Signal wire                     680,443 um
Hand-off timing against         within 0.15 ps in both modes and corners
sign-off
Deck                            0 markers judged on 220 of 1,100 windows;
                                89,386 in 14 rules that stock blocks break;
                                737 windows (67.0%) over this draw and the
                                fourteen of record R18
=============================== ==============================================

The hold cells of the release by class are listed below against release 1.0
and the first release run of 1.1 (census, ``make flow-hold-buffers``).

============== ======= ============ ======= ============ ======= ============
Class          R11     R11 um2      R16     R16 um2      R19     R19 um2
============== ======= ============ ======= ============ ======= ============
header inputs  3,124   256.26       1,083   87.52        1,084   87.12
other inputs   343     27.76        195     15.72        172     14.13
scan links     1,649   109.83       1,362   80.85        968     57.82
macro inputs   2,143   175.34       1,117   84.18        1,065   80.98
outputs        2       0.15         0       0.00         0       0.00
others         880     63.18        498     29.42        367     21.78
clock side     1       0.10         1       0.10         1       0.10
total          8,142   632.61       4,256   297.80       3,657   261.93
============== ======= ============ ======= ============ ======= ============

The insertion delay of each tree, from the views (ps), is listed below.

====== ======== ================ ===================== ===================== ======
Corner Clock    Sinks            Early min, mean, max  Late min, mean, max   Middle
====== ======== ================ ===================== ===================== ======
SS_eol core_clk 13,390 registers 236.3  252.8  267.3   284.4  303.1  321.1   278.0
SS_eol core_clk 39 macros        233.2  243.9  258.5   274.3  286.6  304.0   265.3
SS_eol axi_clk  362 registers    250.7  259.3  262.9   298.8  305.5  312.4   282.4
FF     core_clk 13,390 registers 151.2  163.3  175.5   177.6  193.2  208.8   178.3
FF     core_clk 39 macros        147.2  155.4  163.3   171.3  181.0  191.3   168.2
FF     axi_clk  362 registers    161.0  170.1  175.0   189.7  199.1  204.3   184.6
====== ======== ================ ===================== ===================== ======

Every middle lies within 1.0 ps of release 1.0's, so no interface change is
declared.

4. Targets of the release
=========================

The targets of release 1.1 and their state are listed below.

============================== ======================= =================================
Target                         Result                  State
============================== ======================= =================================
4,000 hold cells or fewer      3,657                   met (R17)
Hold area half of 1.0's        261.9 of 316.3 um2      met
Cell area falls by the saving  406.7 against 370.7 um2 met
Power at or below 133.7 mW     133.2 mW                met
Outline, pins, supply pins     0 differences           met (pin check)
Middles within 5 ps            1.0 ps at most          met
Setup +15 ps, hold +10 ps      +19.2, +10.6 ps         met
Models 1 ps optimistic at most 0.2 ps pessimistic      met (top check)
Clock slew 80 ps at every pin  61.8 ps                 met (hand-off timing)
Deck windows 80% of the die    67.0% (R18 and R19)     missed, open
Own checks pass                22 of 22                met (second release run)
============================== ======================= =================================

5. What was not checked
=======================

The SRAMs are black boxes in DRC and LVS. Power, IR drop and every slack
through a macro rest on the SRAMs' typical-only models. Windows that no
draw judged were not checked by the deck. Sign-off's RTL check rests 52 of
45,579 compare points on random cycles, and the control mutants 94 and 103
still survive. CI was run on commit ``4dc2dd4``, which records this run, in
a clean clone with an empty home folder (``15 passed, 0 failed``, 13
minutes).
