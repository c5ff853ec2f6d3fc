.. ===========================================================================
.. r22_release.rst : release run of release 1.2
.. ===========================================================================

===============
R22 Release run
===============

1. Run
======

The whole sign-off of both configurations ran with ``--record`` on the
release layout of record R21 (layout A14, DEF digest ``de8d5411``) in the
development tree, side by side at 7 threads each: SIGNOFF PASS for
``signoff/bfer.toml`` and for ``signoff/bfer_1g5.toml``, 28 checks passed
each (frozen, antenna, rebuilt, levels, faults and record not applicable),
in about 20 minutes. Commit ``c3280ae`` holds their ``runs/signoff.csv``.

Then ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8 SIGNOFF_CORES=14``
ran on a clean clone of commit ``c3280ae`` with an empty build folder: kit,
synthesis, the flow to GDS with the trim stage and the hold ECO, the
picture, the hand-off views, the whole sign-off of both grades under their
release bars, then the project's own checks. It took 2,972 s (49.5 minutes), 1,669 s of them in the two sign-offs. It rebuilt the
recorded layout (DEF digest ``de8d5411``, equal). CI (``.ci/run`` on a
clean clone of the same commit, empty HOME) ran beside it and gave 16
passed, 0 failed in 18 minutes, on the same DEF.

2. Verdict
==========

The last lines of the two sign-off reports of the release run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bfer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bfer_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed ``23 passed, 0 failed``. The comparison of the views'
stand-alone timing with each grade's sign-off read::

    func   setup  SS_eol       54.47      53.59    +0.88  pass
    func   hold   FF           10.85      10.85    -0.00  pass
    shift  setup  SS_eol     5670.18    5669.30    +0.88  pass
    shift  hold   FF           10.85      10.85    -0.00  pass
    handoff_compare: 4 of 4 within 2 ps

    func   setup  SS_eol        6.47       5.59    +0.88  pass
    func   hold   FF           10.85      10.85    -0.00  pass
    shift  setup  SS_eol     5670.18    5669.30    +0.88  pass
    shift  hold   FF           10.85      10.85    -0.00  pass
    handoff_compare: 4 of 4 within 2 ps

The first block is the 1.4 GHz grade and the second the 1.5 GHz grade.
Every bad-input case failed as it must, the top check passed at both
periods and corners with every model arc at least 0.2 ps pessimistic, and
the census, the pin check (0 differences) and the ECO's bad-input case
passed.

3. Figures
==========

The figures of the release at both grades are listed below. Slack, skew,
slew, IR, power, cell count and area come from the sign-off reports, and the
rest from the own checks named.

=============================== ==================== ====================
Figure                          1.4 GHz (714 ps)     1.5 GHz (666 ps)
=============================== ==================== ====================
Setup, func, SS_eol             +53.6 ps             +5.6 ps
Setup, func, TT and FF          +131.1, +164.6 ps    +83.1, +116.6 ps
Setup, shift, SS_eol            +5,669 ps            +5,669 ps
Hold, func and shift, FF        +10.9 ps, +10.9 ps   +10.9 ps, +10.9 ps
Header rate, workload           700.28 M/s           750.75 M/s
Disposition latency             9 cycles             9 cycles
Power, workload                 133.2 mW             142.6 mW
Static IR drop, VDD and VSS     1.18%, 1.66%         1.26%, 1.78%
Port registers from the mean    33.2 ps (bar 35.7)   33.2 ps (bar 33.3)
Clock slew at TT                38.6 ps              38.6 ps
=============================== ==================== ====================

The figures that do not depend on the period are given below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Worst setup path, both grades   ``rep_ready[0]`` to
                                ``u_lanes.g_lane[0].descriptor[28]``
Worst hold path, both modes     scan link ``g_walker[5].u_walker.array[0][33]``
                                to ``array[1][30]``
Data slew, SS_eol               126.7 ps at ``u_disposition.fifo[3][13]`` (SI)
Clock slew, every clock pin     69.2 ps at SS_eol, 66.1 ps at FF (hand-off timing)
Standard cells, area            54,222, 9,131.0 um2
Cells added for hold            3,278, 241.0 um2 (census)
SLVT share                      18.9% of cells (outline check)
Clock trunk on M5 to M7         98.7% (trunk report)
Signal wire                     694,664 um
Outline, pins, supply pins      0 differences from release 1.0 (pin check)
=============================== ==============================================

The insertion delays of the hand-off views against release 1.0 are given
below (``make handoff-insertion``).

======== ======== ============ ============= =============
Clock    Corner   Release 1.0  Release 1.2   Difference
======== ======== ============ ============= =============
core_clk SS_eol   279.0 ps     277.8 ps      -1.2 ps
axi_clk  SS_eol   283.3 ps     284.1 ps      +0.8 ps
core_clk FF       178.8 ps     177.0 ps      -1.8 ps
axi_clk  FF       185.2 ps     184.0 ps      -1.2 ps
======== ======== ============ ============= =============

The hold cells of the release by class are listed below against release
1.1 (census, ``make flow-hold-buffers``). The clock side now counts the
buffers that clock the east input registers after the mean.

============== ======= ============ ======= ============
Class          R19     R19 um2      R22     R22 um2
============== ======= ============ ======= ============
header inputs  1,084   87.12        718     62.91
other inputs   172     14.13        284     21.20
scan links     968     57.82        991     60.39
macro inputs   1,065   80.98        1,095   83.73
outputs        0       0.00         1       0.06
others         367     21.78        170     10.69
clock side     1       0.10         19      2.03
total          3,657   261.93       3,278   241.01
============== ======= ============ ======= ============

4. What was not run
===================

The fourteen seeded deck draws of record R18 were not run on this layout:
the layout changed four times after the first candidate, and there was no
time left for some 22 CPU-hours of draws before the release run. The
release layout's deck coverage is therefore sign-off's own draw of 220
windows, with no marker in a judged rule, and the 80% target stays open as
in R18. The grade's setup margin of +10 ps is missed (+5.6 ps, record R21).
