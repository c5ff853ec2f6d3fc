.. ===========================================================================
.. r26_release.rst : release run of release 1.4
.. ===========================================================================

===============
R26 Release run
===============

1. Runs
=======

The spare plan of record R25 was applied to the 1.3 database, which make
rebuilt from the 1.2 database and checked against release 1.3's DEF (digest
``693dd556``, equal). The final spare layout has DEF digest ``0879fbe4``.

The deck draws came first. The drc check ran on the spare layout, each draw
with its own ``--out``, side by side at 2 threads each. Seeds were chosen
from the clips of candidate draws 1 to 25, which were stopped once their
clips were written (``scripts/deck_spare_cover.py --choose``): starting
from sign-off's own draw, seeds 1, 11, 8, 21 and 15 each add clusters,
and together they put all 91 clusters in a judged window. Seeds 10 and 23,
the next by window hits, add no cluster; they were started with the others
and stopped after about 20 windows, and count for nothing below. The six
draws ran to the end, each in 56 to 59 minutes.

======= ===== ============ ============= ======= ===== ====== ======== =========
Draw    drc   Judged rules Stock markers Windows New   Union  Clusters New
======= ===== ============ ============= ======= ===== ====== ======== =========
own     pass  0            91,924        220     220   220    72       72
seed 1  pass  0            94,661        220     103   323    71       11
seed 11 pass  0            91,260        220     72    395    65       5
seed 8  pass  0            94,957        220     37    432    70       1
seed 21 pass  0            92,555        220     33    465    70       1
seed 15 pass  0            91,283        220     36    501    71       1
======= ===== ============ ============= ======= ===== ====== ======== =========

No draw found a marker in a judged rule, so nothing was fixed or run again,
and no cluster was left outside every judged window. The six draws judged
501 of the die's 1,100 windows (45.5%); the 80% coverage of release 1.1
stays open as recorded in R18. The own draw of the 1.3 layout (R24) had
91,406 stock markers against this layout's 91,924, all in the 13 rules that
stock blocks break too. A window is taken as the 10 um square on the median
centre of its clip's layers, so a cluster within a few microns of a
window's edge may be counted either way.

The draws ran on the layout before the supply fix described next, whose
DEF differs only in the supply connections. The GDS is not the same file
from one build to the next, so the GDS of the two layouts was compared
shape by shape (KLayout's layout diff): every cell and shape is equal, and
the draws stand for the final layout.

Then the whole sign-off of both spare configurations ran with
``--record`` in the development tree, side by side at 7 threads each. Both
failed two checks, grid and ir::

    fail pins: 4326 supply pins are on no net of their kind (global_connect
    ties cells that were added late): fill_for_spare_0/VDD, ...
    SIGNOFF FAIL bfer_spares (not signed off): 28 passed; failed: grid, ir

The 1.3 database is written back from DEF, which keeps no global
connection rules, so the edit stage's ``global_connect`` joined none of the
1,274 spare and tie cells and the 889 new fill cells to VDD and VSS (2,163
cells, two pins each), and ir could not count their current. No own check
looked at supply pins. The edit stage now gives the rules again before it
connects, fails on any new cell whose supply pin is on no net, and has a
bad case without the rules (``make spare-edit-supply-bad``; commits
``3b3c40e``, ``6a49a00`` and ``e4a1815``). The DEF changed only in its supply
connections. The record runs were made again on that layout and gave SIGNOFF
PASS at both grades, 30 checks passed each, and their ``runs/signoff.csv``
was committed as ``369ea48``.

The release run followed, from a clean clone of ``369ea48`` with an empty
build folder: ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8
SIGNOFF_CORES=14`` took 3,485 s (58 minutes; 993 s and 919 s of it in the
two sign-off runs). It rebuilt the 1.2 DEF with digest ``de8d5411`` (equal
to R22's), the 1.3 DEF with digest ``693dd556`` (equal to R24's, checked by
``make spare-eco``) and the spare DEF with digest ``0879fbe4`` (equal to the
record runs'). Every figure of both configurations' sign-off reports equals
the recorded one in ``runs/signoff.csv`` to the record's rounding (15
figures each, compared by script). The pictures that the run redrew equal
the committed ones. CI (``.ci/run``) then ran on a clean clone of
``fd36dd4``, which adds only documents and the pictures to ``369ea48``;
its result is given in section 3.

2. Verdict
==========

The release run of record (clean clone of ``369ea48``) ended with these
verdicts and own checks (excerpts of ``build/signoff_own/*.log``)::

    SIGNOFF PASS bfer_spares: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bfer_1g5_spares: 31 passed; not applicable: antenna, rebuilt, levels
    spares: the rebuilt 1.3 DEF has the digest of release 1.3
    spare_check: PASS all 7 rules, 14 s
    clock_wiring: PASS 3135 clock nets compared, 3135 equal, 0 allowed to differ
    outline_check: SLVT 10359 of 55390 cells, 18.7 % (at most 32 %)
    equivalence: 13792 registers paired, 0 by behaviour
    equivalence: 91 registers unpaired beyond the reference (1512 against 1421)
    equivalence: proved
    handoff_compare: 4 of 4 within 2 ps
    pin_check: 0 differences
    39 passed, 0 failed

In sign-off, ``frozen`` passed 8 of 8 items with 1,274 cells added, 0
removed, 0 resized, 0 moved and 91 nets routed again, ``record`` 17 of 17
items against ``runs/signoff.csv`` and ``goals`` 9 of 9. The 39 steps are
the kit, synthesis, the 1.2 flow, both digest checks, the patched sources
and their synthesis, the ECO and spare stages, the picture, the views and
the spare map, both sign-off runs, the twelve bench runs on the patched
copies, the four-state check, the scan shift simulation, the spare check
and its seven bad copies, the edit stage's supply bad case, the routing
stage's two bad cases, the clock wiring check and its bad case, the trunk
and skew reports, the outline check and its bad case, both equivalence
steps and their bad cases, the hand-off checks and their bad cases, the pin
check and its bad case, the spare map's bad case, the census on the spare
and 1.3 databases and its two bad cases.

The hand-off comparison at 666 ps read (``make handoff-check``)::

    mode   check  corner    hand-off   sign-off     diff  result
    func   setup  SS_eol        5.72       6.00    -0.28  pass
    func   hold   FF           10.85      10.75    +0.10  pass
    shift  setup  SS_eol     5669.41    5669.70    -0.29  pass
    shift  hold   FF           10.85      10.85    -0.00  pass

3. Continuous integration
=========================

CI (``.ci/run``) on a clean clone of ``fd36dd4``, with an empty home
folder and its own empty build folder, ended with ``27 passed, 0 failed``
in 1,043 s (17 minutes). Beside 1.2's and 1.3's steps it ran the spare
stages through routing with the flow's failure rules, the spare check and
the clock wiring check, sign-off's slack check of the spare layout at
666 ps and the spare netlist's proof step with its bad case. The hand-off
views of 1.2 ran beside the ECO and spare stages, and the spare
configurations' lock, design and bench were not run again, since they read
the ECO configuration's design file and bench.

4. Figures
==========

The figures of the release at both grades are listed below, against
release 1.3 (R24). Slack, skew, slew, IR, power, cell count and area come
from the sign-off reports, and the rest from the own checks named.

=============================== ==================== ====================
Figure                          1.4 GHz (714 ps)     1.5 GHz (666 ps)
=============================== ==================== ====================
Setup, func, SS_eol             +54.0 ps (1.3:       +6.0 ps (1.3:
                                +54.0)               +6.0)
Setup, shift, SS_eol            +5,670 ps            +5,670 ps
Hold, func and shift, FF        +10.75 ps, +10.85 ps +10.75 ps, +10.85 ps
                                (1.3: +10.85 both)   (1.3: +10.85 both)
Header rate, workload           700.28 M/s           750.75 M/s
Disposition latency             9 cycles             9 cycles
Power, workload                 133.17 mW (1.3:      142.60 mW (1.3:
                                133.16)              142.60)
Leakage                         5.248 mW (1.3:       5.248 mW (1.3:
                                5.244)               5.244)
Static drop, VDD and VSS        1.18%, 1.66%         1.26%, 1.78%
Port registers from the mean    33.22 ps (bar 35.7)  33.22 ps (bar 33.3)
Worst data slew, SS_eol         126.7 ps             126.7 ps
Clock slew at TT                38.6 ps              38.6 ps
=============================== ==================== ====================

Every slack lies within 0.5 ps of 1.3's. Hold at FF in functional mode
moved by 0.11 ps, to a path from ``scan_in[5]`` to
``u_disposition.holding[0]``, and the power by 0.005 mW, all of it leakage,
which is the spares' share; their inputs are tied and they do not switch.
The port registers moved by 0.04 ps and stand 0.08 ps inside sign-off's bar
at 666 ps.

The frozen check compares the spare layout with the rebuilt 1.3 layout.
Its figures count logic cells; the fill and decap cells come from the spare
check.

=============================== ======== ====== ===========================
Figure                          Planned  Found  Goal
=============================== ======== ====== ===========================
Cells added, logic              1,274    1,274  at most 1,274
Cells removed, logic            0        0      0
Cells moved                     0        0      0
Cells resized                   0        0      0
Fill and decap cells removed    837      837    (spare check)
Fill and decap cells put back   890      889    (spare check; R25, sect. 7)
New tie nets                    91       91     (spare check)
Existing nets rewired           0        0      (spare check)
Nets routed again               91       91     at most 91
=============================== ======== ====== ===========================

The spare check (``make spare-check``) and the other own checks gave the
figures below.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Clusters                        91, each complete (13 spare cells and a tie)
Spare cells, area               1,183, 136.66 um2 (1.50% of 9,132.6 um2); tie
                                cells 91, 3.98 um2
Distance to a complete cluster  worst 40.99 um of 50 um (11,580 flip-flops),
                                24.98 um of 25 um in the control logic
                                (2,173 flip-flops)
Clock wiring against 1.3        3,135 clock nets, all equal, none allowed to
                                differ (``make spare-clock-wiring``)
Scan chains                     16, lengths as 1.3 (chain 2 894, chain 14
                                888, chain 15 362, the others 893); no spare
                                on a chain (scan shift simulation)
Cells added for hold            3,286, 241.8 um2, and 1,274 spare and tie
                                cells, 140.64 um2, in a row of their own
                                (census; on the 1.3 database 3,286 and 0)
Standard cells, area            55,509, 9,273.2 um2 (1.3: 54,235,
                                9,132.6 um2; the spares added 1,274 cells,
                                140.6 um2)
SLVT share                      18.7% of cells (10,359 of 55,390; outline
                                check ``make spare-outline``; 1.3: 18.9%)
Equivalence                     patched synthesis against patched RTL, then
                                the spare netlist against that synthesis,
                                13,792 registers paired, the 91 spare
                                flip-flops the only unpaired ones (proved)
Outline, pins, supply pins      0 differences from release 1.0 (pin check)
=============================== ==============================================

The insertion delays of the hand-off views against release 1.0 are given
below (``make handoff-insertion``). The spare flip-flops are no sinks, so
13,391 registers and 39 macros of ``core_clk`` count, as in 1.3.

======== ======== ============ ============= =============
Clock    Corner   Release 1.0  Release 1.4   Difference
======== ======== ============ ============= =============
core_clk SS_eol   279.0 ps     277.9 ps      -1.1 ps
axi_clk  SS_eol   283.3 ps     284.1 ps      +0.8 ps
core_clk FF       178.8 ps     177.0 ps      -1.8 ps
axi_clk  FF       185.2 ps     184.0 ps      -1.2 ps
======== ======== ============ ============= =============

5. Not done
===========

No branch through the spares was timed; R25's estimate of about 59 ps at
666 ps for the branch through four clusters rests on R23's placement
estimates. Seeds 10 and 23 of the deck were stopped early and count for
nothing, and the six draws judged 45.5% of the die's windows, so the 80%
coverage stays open. The spare check does not look at supply pins, which
the first record runs showed; sign-off's grid check and the edit stage's
own check now cover them. Mutants 94 and 103 still survive, and power, IR
drop and macro slacks rest on the SRAMs' typical-only models.
