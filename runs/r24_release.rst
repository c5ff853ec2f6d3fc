.. ===========================================================================
.. r24_release.rst : release run of release 1.3
.. ===========================================================================

===============
R24 Release run
===============

1. Runs
=======

The ECO of record R23 was applied to the 1.2 database, which make rebuilt
with the frozen scripts and checked against release 1.2's DEF (digest
``de8d5411``, equal). The ECO layout has DEF digest ``693dd556``.

Deck draws came first. Sign-off's own draw ran within a whole sign-off of
``signoff/bfer_eco.toml`` on this layout, and seeds were chosen from the
clips of candidate draws 1 to 12, which were stopped once their clips were
written (``scripts/deck_eco_cover.py --choose``). Seeds 1 and 4 together
with the own draw put every one of the ECO's 13 cells and 30 rerouted nets
in a judged window, so those two were run in full, each with its own
``--out``, side by side at 7 threads. Five more seeds chosen by the same
rule (3, 9, 7, 8 and 11) added no ECO object. They were started at 2 threads
each and stopped four minutes later, with 6 or 7 of their 220 windows
judged, to leave time for the release run; they count for nothing below.

======= ===== ============ ============= ======= ===== ====== ===== =====
Draw    drc   Judged rules Stock markers Windows New   Union  Cells Nets
======= ===== ============ ============= ======= ===== ====== ===== =====
own     pass  0            91,406        220     220   220    9     25
seed 1  pass  0            94,294        220     103   323    12    30
seed 4  pass  0            91,022        220     61    384    9     30
======= ===== ============ ============= ======= ===== ====== ===== =====

No draw found a marker in a judged rule, so nothing was fixed or run again.
The three draws judged 384 of the die's 1,100 windows (34.9%); the 80%
coverage of release 1.1 stays open as recorded in R18. No ECO cell or net
was left outside every judged window. A window is taken as the 10 um square
on the median centre of its clip's layers, so an object within a few
microns of a window's edge may be counted either way.

Then the whole sign-off of both ECO configurations ran with ``--record`` in
the development tree, side by side at 7 threads each, and its
``runs/signoff.csv`` was committed as ``3a0221c``.

The first release run followed, from a clean clone of ``3a0221c`` with an
empty build folder: ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8
SIGNOFF_CORES=14`` took 3,673 s. It rebuilt the 1.2 DEF with digest
``de8d5411`` (equal to R22's) and the ECO DEF with digest ``693dd556``
(equal to the development tree's), and both configurations gave SIGNOFF
PASS with 31 checks passed. Of its own checks, 27 passed and 2 failed:
``handoff`` and ``handoff-bad``. The hand-off comparison
(``scripts/handoff_compare.py``) takes the digest of the final DEF from
the sign-off report's inputs, and an ECO configuration's report records two
DEF files, the frozen start of the 1.2 layout and the ECO's own, so the
script stopped with "the sign-off report records 2 final DEF files, not 1"
before it compared any slack. The script was changed to take the entry
whose path is the DEF it is given (commit ``3d57af9``). Run again in the
same clone with the changed script, both targets passed, and the hand-off
timing lay within 0.92 ps of sign-off's.

The SLVT share of the ECO layout had so far been counted by hand from the
ECO DEF, since the outline check of release 1.2 reads the base variant's
floorplan. The outline check was given a target on the ECO layout, with a
bad case of its own, and both were added to ``make signoff`` (commits
``588c0d2`` and ``f311678``). The bad case names every LVT cell of the ECO
netlist as its SLVT twin, and the check fails on it with "SLVT share
100.0 % is over 32 %".

The release run of record was then made from a clean clone of
``f311678``, with an empty build folder and the same command, and took
4,326 s (72 minutes; 1,148 s and 1,382 s of it in the two sign-off runs).
It rebuilt the 1.2 DEF with digest ``de8d5411`` (equal to R22's, checked by
``make eco-base``) and the ECO DEF with digest ``693dd556`` and GDS with
digest ``d7d53b30``, the same layout as the first release run and the
record runs. Every figure of both configurations' sign-off reports equals
the recorded one in ``runs/signoff.csv`` to the record's rounding (15
figures each, compared by script). The picture that the run redrew equals
the committed one. CI (``.ci/run``) then ran on a clean clone of the same
commit with an empty home folder; its result is given in section 2.

2. Verdict
==========

The release run of record (clean clone of ``f311678``) ended with these
verdicts and own checks (excerpts of ``build/signoff_own/*.log``)::

    SIGNOFF PASS bfer_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bfer_1g5_eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco: the rebuilt 1.2 DEF has the digest of release 1.2
    outline_check: SLVT 10268 of 54207 cells, 18.9 % (at most 32 %)
    clock_wiring: PASS 3135 clock nets compared, 3134 equal, 1 allowed to differ
    equivalence: 13792 registers paired, 0 by behaviour
    equivalence: proved
    handoff_compare: 4 of 4 within 2 ps
    pin_check: 0 differences
    31 passed, 0 failed

In sign-off, ``frozen`` passed with 13 cells added, 0 removed, 0 resized, 0
moved and 30 nets routed again, ``record`` passed 17 of 17 items against
``runs/signoff.csv``, and ``goals`` 8 of 8. The 31 steps are the kit,
synthesis, the 1.2 flow, the digest check, the patched sources and their
synthesis, the ECO stages, the picture, the views, both sign-off runs, the
twelve bench runs on the patched copies, the four-state check, the scan
shift simulation, the leaf check and its bad case, the routing stage's bad
case, the clock wiring check and its bad case, the trunk and skew reports,
the outline check and its bad case, both equivalence steps and their bad
cases, the hand-off checks and their bad cases, the pin check and its bad
case, and the census and its bad case.

The hand-off comparison at 666 ps read (``make handoff-check``)::

    mode   check  corner    hand-off   sign-off     diff  result
    func   setup  SS_eol        6.45       6.01    +0.44  pass
    func   hold   FF           10.85      10.85    -0.00  pass
    shift  setup  SS_eol     5670.52    5671.44    -0.92  pass
    shift  hold   FF           10.85      10.85    -0.00  pass

CI (``.ci/run``) on a clean clone of ``f311678``, with an empty home
folder and its own empty build folder, ended with ``24 passed, 0 failed``
in 1,860 s (31 minutes), the ECO's lock, design and bench, its stages
through detailed routing with the flow's failure rules, its slack at
666 ps and both equivalence steps among them.

3. Figures
==========

The figures of the release at both grades are listed below, against
release 1.2 (R22). Slack, skew, slew, IR, power, cell count and area come
from the sign-off reports, and the rest from the own checks named.

=============================== ==================== ====================
Figure                          1.4 GHz (714 ps)     1.5 GHz (666 ps)
=============================== ==================== ====================
Setup, func, SS_eol             +54.0 ps (1.2:       +6.0 ps (1.2:
                                +53.6)               +5.6)
Setup, shift, SS_eol            +5,671 ps            +5,671 ps
Hold, func and shift, FF        +10.9 ps, +10.9 ps   +10.9 ps, +10.9 ps
Header rate, workload           700.28 M/s           750.75 M/s
Disposition latency             9 cycles             9 cycles
Power, workload                 133.16 mW (1.2:      142.6 mW
                                133.16)
Port registers from the mean    33.2 ps (bar 35.7)   33.2 ps (bar 33.3)
Clock slew at TT                38.6 ps              38.6 ps
=============================== ==================== ====================

The frozen check compares the ECO layout with the rebuilt 1.2 layout. Its
figures count logic cells; the fill and decap cells come from the edit
stage's list.

=============================== ======== ====== ===========================
Figure                          Planned  Found  Goal
=============================== ======== ====== ===========================
Cells added, logic              13       13     at most 94, fill included
Cells removed, logic            0        0      at most 40, fill included
Fill and decap cells removed    20       20     (edit stage)
Fill and decap cells added      34       34     (edit stage)
Cells moved                     0        0      0
Cells resized                   0        0      none listed
Nets routed again               30       30     at most 60
=============================== ======== ====== ===========================

The other figures of the ECO database are given below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Clock wiring against 1.2        3,135 clock nets, 3,134 equal, the new
                                register's leaf ``clknet_leaf_129_core_clk``
                                allowed to differ (``make eco-clock-wiring``)
Scan chains                     16; chain 2 894 elements (was 893), its output
                                now true; every other chain as in 1.2
                                (scan shift simulation)
Cells added for hold            3,286, 241.8 um2, the ECO's own counted
                                (census; 1.2: 3,278, 241.0 um2)
Standard cells, area            54,235, 9,132.6 um2 (1.2: 54,222, 9,131.0 um2;
                                the ECO added 13 cells, 1.6 um2)
SLVT share                      18.9% of cells (10,268 of 54,207, the
                                placed cells less 28 tie cells; outline
                                check ``make eco-outline``; 1.2: 18.9%)
Data slew, SS_eol               126.7 ps at ``u_disposition.fifo[3][13]`` (SI), both grades (as 1.2)
Equivalence                     patched synthesis against patched RTL, then
                                the ECO netlist against that synthesis,
                                13,792 registers paired by name (proved)
Outline, pins, supply pins      0 differences from release 1.0 (pin check)
=============================== ==============================================

The insertion delays of the hand-off views against release 1.0 are given
below (``make handoff-insertion``).

======== ======== ============ ============= =============
Clock    Corner   Release 1.0  Release 1.3   Difference
======== ======== ============ ============= =============
core_clk SS_eol   279.0 ps     277.9 ps      -1.1 ps
axi_clk  SS_eol   283.3 ps     284.1 ps      +0.8 ps
core_clk FF       178.8 ps     177.0 ps      -1.8 ps
axi_clk  FF       185.2 ps     184.0 ps      -1.2 ps
======== ======== ============ ============= =============

4. The +10 ps aim at 666 ps
===========================

The aim that release 1.2 missed stands on the paths from ``rep_ready[0]``
to lane 0's descriptors behind the held BUFx6f port buffer
(``port_buffer19335``). On the 1.2 layout, with sign-off's extractor, that
buffer was swapped in place for each larger size and the worst path from
the port read again (``scripts/port_buffer_sizes.tcl``, a reading without
sign-off's derates, 7.3 ps as laid out):

=============== ========
Buffer          Slack ps
=============== ========
BUFx6f (as is)  7.3
BUFx8           0.2
BUFx10          3.8
BUFx12f         8.3
BUFx16f         5.5
=============== ========

A larger buffer loads the port with more pin capacitance, which costs about
as much as its stronger drive gains, so no size buys more than 1 ps and the
buffer was not resized. The grade's setup stays at +6.0 ps, no worse than
1.2's +5.6 ps, and the +10 ps aim stays missed.

5. Not done
===========

Five of the seven seeds chosen for the deck were stopped early and judged
only 6 or 7 windows each (section 1). The hand-off comparison's fix and
the outline check on the ECO layout were made after the first release run
and are in the release run of record; the record runs with ``--record``
were not made again, since neither change is an input of sign-off and the
layout is the same. Mutants 94 and 103 still survive, and power, IR drop
and macro slacks rest on the SRAMs' typical-only models.
