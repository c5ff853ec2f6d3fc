.. ===========================================================================
.. r16_release.rst : release run of release 1.1
.. ===========================================================================

===============
R16 Release run
===============

1. Run
======

The whole sign-off ran first with ``--record`` on the release layout in the
development tree (commit ``fbd850d``, DEF digest ``6bc6d14e``), and passed
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). Commit ``02bcd56`` holds its ``runs/signoff.csv``. Then
``make signoff SIGNOFF_ARGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` ran on a
clean clone of commit ``02bcd56`` with an empty build folder: kit,
synthesis, the flow to GDS, the picture, the hand-off views, the whole
sign-off under its release bars, then the project's own checks. It took
2,245 s (37.4 minutes), 1,249 s of them in sign-off. The layout was the one
recorded (DEF digest equal).

2. Verdict
==========

The last lines of the sign-off report::

    PASS  drc          3 of 3 items passed, 1242 s
            note: the deck ran on 220 of the die's 1100 windows; --seed draws others
            note: 89380 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bfer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed ``20 passed, 1 failed``. The failed one is
the comparison of the views' stand-alone timing with sign-off's slack::

    func   setup  SS_eol       19.22      19.22    +0.00  pass
    func   hold   FF           10.85      10.57    +0.28  pass
    shift  setup  SS_eol     5666.85    5669.38    -2.53  FAIL (over 2 ps)
    shift  hold   FF           10.36      10.08    +0.28  pass
    handoff_compare: 3 of 4 within 2 ps

The shift-mode setup of ``rep_ready[0]`` reads 2.53 ps more pessimistic in
the views than in sign-off, against the check's 2 ps. The views' SDC holds
one reference register for the port budgets at both corners
(``g_walker[0].u_walker.array[10][64]``, 0.03 ps from the mean), while
sign-off chooses one in each corner's session
(``u_ctx_lookup.lookup_handle[29]`` at ``SS_eol``). Both sit at the tree's
middle, but their late edges differ, and a port path's setup counts from
the late edge. The path has 5.67 ns of slack. In release 1.0 the same
comparison read 0.71 ps. The check stays as it is, and the miss is listed.
The top check, the insertion delays, the pin check, the census and every
bad-input case passed.

3. Figures
==========

The figures of the release are listed below. Slack, skew, slew, IR, power,
cell count and area come from the sign-off report, and the rest from the
own checks named.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Setup, func                     +19.2 ps SS_eol, +113.4 ps TT, +149.5 ps FF
Setup, shift                    +5,669 ps SS_eol
Hold, func                      +28.6 ps SS_eol, +19.9 ps TT, +10.6 ps FF
Hold, shift                     +28.6 ps SS_eol, +19.9 ps TT, +10.1 ps FF
Clock slew                      39.4 ps at TT (sign-off, bar 60 ps); 61.7 ps
                                at SS_eol and 57.3 ps at FF over every clock
                                pin (hand-off timing)
Data slew                       124.7 ps at SS_eol (limit 150 ps)
Port skew                       12.8 ps (core_clk), 7.6 ps (axi_clk), SS_eol
Mean clock arrival, func        278.0 ps and 282.4 ps at SS_eol, 178.3 ps and
                                184.6 ps at FF (``core_clk``, ``axi_clk``)
Static IR drop                  VDD 11.9 mV (1.70%), VSS 10.9 mV (1.56%)
Power, workload at 714 ps       133.2 mW, 109.7 mW of it in the macros
SLVT share                      11.7% of cells (outline check)
Clock trunk on M5 to M7         98.7% (trunk report)
Standard cells, area            55,125, 9,186.6 um2
Cells added for hold            4,256, 297.8 um2 (census)
Signal wire                     680,819 um
Deck                            0 markers judged on 220 of 1,100 windows;
                                89,380 in 14 rules that stock blocks break
=============================== ==============================================

The hold cells of the release by class are listed below against release 1.0
(census, ``make flow-hold-buffers``).

============== ======= ============ ======= ============
Class          R11     R11 um2      R16     R16 um2
============== ======= ============ ======= ============
header inputs  3,124   256.26       1,083   87.52
other inputs   343     27.76        195     15.72
scan links     1,649   109.83       1,362   80.85
macro inputs   2,143   175.34       1,117   84.18
outputs        2       0.15         0       0.00
others         880     63.18        498     29.42
clock side     1       0.10         1       0.10
total          8,142   632.61       4,256   297.80
============== ======= ============ ======= ============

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
4,000 hold cells or fewer      4,256                   missed after three attempts (R13)
Hold area half of 1.0's        297.8 of 316.3 um2      met
Cell area falls by the saving  372.0 against 334.8 um2 met
Power at or below 133.7 mW     133.2 mW                met
Outline, pins, supply pins     0 differences           met (pin check)
Middles within 5 ps            1.0 ps at most          met
Setup +15 ps, hold +10 ps      +19.2, +10.1 ps         met
Models 1 ps optimistic at most 0.19 ps pessimistic     met (top check)
Clock slew 80 ps at every pin  61.7 ps                 met (hand-off timing)
Deck windows 80% of the die    52.8% (R15)             missed, open
Own checks pass                20 of 21                missed (hand-off comparison)
============================== ======================= =================================

5. What was not checked
=======================

The deck judged the default 220 windows of the release layout, the same in
the record and release runs, and the eight draws of record R15 ran on the
first candidate, not on this layout. The SRAMs are black boxes in DRC and
LVS. Power, IR drop and every slack through a macro rest on the SRAMs'
typical-only models. Sign-off's RTL check rests 52 of 45,579 compare points
on random cycles, and the control mutants 94 and 103 still survive. CI was
run on commit ``02bcd56`` in a clean clone with an empty home folder
(``14 passed, 0 failed``, 15 minutes).
