.. ===========================================================================
.. r30_release.rst : release run of release 1.6
.. ===========================================================================

===============
R30 Release run
===============

1. Run
======

The release run started from a clean clone of ``5a4e105`` with an empty
build folder and HOME::

    make signoff SIGNOFF_ARGS=--release NUM_CORES=8 SIGNOFF_CORES=14

It synthesized the RTL to 37,123 cells and rebuilt layout L6 of record R29
with DEF digest ``cef90fa9``, equal to the development tree's. Its
picture of the layout is byte for byte the development tree's, and is
committed as the README's picture. The two sign-off runs took 1,237 s and
1,103 s, beside a CI run on another clean clone of the same commit. The
whole run took 64 minutes.

2. Verdict
==========

Both configurations passed under ``--release`` (excerpts of
``build/signoff_own/signoff*.log``)::

    SIGNOFF PASS bfer_repair: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bfer_1g5_repair: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check does not apply in a clone with no lock folder beside it;
``signoff lock`` passed in the development tree on the same files. The
record check passed 17 of 17 items at each grade against the figures of
``1bce5f2``, and the fault check planted all five fault patches, each
caught by the bench (for example ``fault_header_phase_fixed`` by
``ready_random``: ``offer 2 of a header refused, in the first cycle of its
slot``). The mutant check caught 30 of 30 drawn mutants and 18 of 20 in
control logic, where 94 and 103 survive as before. Coverage reached 99.3% of
lines and 99.1% of branches.

The figures of the run are given below.

================================ ================ ================
Figure                           714 ps           666 ps
================================ ================ ================
Setup at ``SS_eol``, func        +48.16 ps        +0.16 ps
Setup at ``SS_eol``, shift       +5,646 ps        +5,646 ps
Hold at FF, func and shift       +10.87, +10.81   as at 714 ps
Power, workload                  134.28 mW        143.79 mW
Static drop, VDD and VSS         1.86%, 1.82%     2.00%, 1.94%
Port registers from the mean     26.7 ps          as at 714 ps
Clock slew at registers, TT      39.4 ps          as at 714 ps
Worst data slew, ``SS_eol``      134.9 ps         as at 714 ps
Middles ``core_clk``, SS_eol, FF 280.5, 178.8 ps  as at 714 ps
Middles ``axi_clk``, SS_eol, FF  289.4, 189.1 ps  as at 714 ps
================================ ================ ================

3. Own checks
=============

Of the 25 steps of ``make signoff`` 24 passed and one failed::

    equivalence    pass     11 s
    handoff        FAIL    228 s  (build/signoff_own/handoff.log)
    top_check: FAIL budget/SS_eol/east/input/setup     10 arcs, worst -0.0 ps at rep_ready[0] fall
    24 passed, 0 recorded misses, 1 failed

The hand-off check failed on the top check of the 1.5 GHz grade at
``SS_eol``, as it had in the development tree (record R29): the setup of
``rep_ready[0]`` against its budget reads -0.004 ps through the slow model,
where sign-off reads +0.16 ps flat. make stopped the step there, so the
comparison of the views with sign-off did not run in this step; in the
development tree, on the same layout and references, it read shift-mode
setup 2.01 ps below sign-off's against its 2 ps tolerance. The views took
the same reference registers as in the development tree
(``g_walker[0].u_walker.array[9][40]`` and
``u_axi_slave.request_data[17]`` at ``SS_eol``). Commit ``de12313`` lists
the step in ``signoff/pending`` with both readings, so ``make signoff``
counts it as a recorded miss, and runs it with ``-k``, so that every part
of the step runs. The other steps passed: the twelve bench runs, the
four-state check, the scan shift simulation of all 16 chains (chains 0 to
13 of 911 elements and inverted, chain 14 of 910 and true, chain 15 of 362
and true), the floorplan and outline checks (SLVT 16.4% of the cells), the
clock trunk (98.7% on M5 to M7) and skew reports, the proof of the routed
netlist against the RTL, the hand-off checks' bad cases, the pin check with
0 differences and its bad case, the census (3,438 cells added for hold) and
its bad case, and the hold ECO's bad case.

After the run, ``4c5addb`` corrected two comments in the constraints
(``bfer_flow.sdc`` and ``bfer_func.sdc``) and changed no constraint. The
layout rebuilt from scratch in the development tree with those files has
the same DEF digest, ``cef90fa9``, so this run stands for the release.

4. Continuous integration
=========================

CI (``.ci/run``) ran on a clean clone of ``5a4e105`` with an empty HOME,
beside the release run's sign-off, and passed all 18 steps in 26.7 minutes.
Its hand-off top check passed, because CI writes the views without
sign-off's reference registers, so its port budgets count from the
registers of its own arrival sessions. A second CI run, on a clean clone of
``df40890`` with the documents of this release, passed the same 18 steps in
18.5 minutes with the machine to itself.

5. Not checked
==============

The deck judged 220 of the die's 1,100 windows in each sign-off run, and
no further draws were run on this layout. The figures of power, IR drop
and every path through a macro rest on the SRAMs' typical-only models.
