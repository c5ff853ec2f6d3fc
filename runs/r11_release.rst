.. ===========================================================================
.. r11_release.rst : release run of release 1.0
.. ===========================================================================

===============
R11 Release run
===============

1. Run
======

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8 SIGNOFF_CORES=6`` on a
clean clone of commit ``02fc5ec`` with an empty build folder: kit,
synthesis, the flow to GDS, the picture, the hand-off views, the whole
sign-off under its release bars, then the project's own checks. The flow
ran on 8 threads, sign-off with ``-j 6``, and the four hand-off timing
sessions on one thread each, side by side. It took 1,920 s (32.0 minutes),
1,319 s of them in sign-off, and ended at 19:23 UTC.

The same command had passed on commit ``44060b5`` an hour before, in
1,953 s. Only the tools README, the shared procedures of the hand-off
scripts and the ignore list changed after it, so it was run again to give
the release one commit. The two runs gave the same layout (DEF digest
equal) and the same figures, apart from the RTL simulation's own run time.

Sign-off refuses ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was written first by a whole sign-off with ``--record`` on a
clean clone of commit ``a161c6c`` (the same layout, DEF digest equal). That
run passed as well (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and commit ``7cbfc93`` holds its
``runs/signoff.csv``. The release run's record check compared its 17
figures with that file.

2. Verdict
==========

The last lines of the sign-off report::

    PASS  drc          3 of 3 items passed, 1280 s
            note: the deck ran on 220 of the die's 1100 windows; --seed draws others
            note: 89530 markers lie in 14 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bfer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed ``17 passed, 0 failed``: kit, synthesis,
flow, picture, views, sign-off, testbench, four-state check, scan shift,
floorplan, outline, clock trunk, clock skew, flow metrics, equivalence,
the hand-off checks and the hand-off checks on bad views.

3. Figures
==========

The figures of the release are listed below. Slack, skew, clock slew at TT,
IR, power, cell count and area come from the sign-off report, and the rest
from the own checks named.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Setup, func                     +17.8 ps SS_eol, +118.9 ps TT, +151.0 ps FF
Setup, shift                    +5,666 ps SS_eol, +5,762 ps TT, +5,794 ps FF
Hold, func and shift            +31.1 ps SS_eol, +18.8 ps TT, +10.3 ps FF
Clock slew                      39.2 ps at TT (sign-off, bar 60 ps); 55.3 ps
                                at SS_eol and 31.6 ps at FF (hand-off timing)
Data slew                       123.3 ps at SS_eol (limit 150 ps)
Clock skew, port skew           32.3 ps, 12.8 ps (SS_eol)
Mean clock arrival, func        279.0 ps and 283.3 ps at SS_eol, 178.8 ps and
                                185.2 ps at FF (``core_clk``, ``axi_clk``)
Static IR drop                  VDD 11.6 mV (1.66%), VSS 10.9 mV (1.56%)
Power, workload at 714 ps       133.7 mW, 109.7 mW of it in the macros
SLVT share                      6,402 of 59,207 cells, 10.8% (outline check)
Clock trunk on M5 to M7         98.7% of 3,215 clock nets (trunk report)
Placed cells, utilization       59,235, 65.5%
Die area                        105,897 um2 (434.979 x 243.452 um)
Signal wire, vias               684,649 um, 573,360
Deck                            0 markers judged on 220 of 1,100 windows;
                                89,530 in 14 rules that stock blocks break
=============================== ==============================================

The insertion delay of each tree, from ``make handoff-insertion`` on the
views, is listed below (ps).

====== ======== ================ ===================== ===================== ======
Corner Clock    Sinks            Early min, mean, max  Late min, mean, max   Middle
====== ======== ================ ===================== ===================== ======
SS_eol core_clk 13,390 registers 238.1  253.8  269.6   286.6  304.2  322.3   279.0
SS_eol core_clk 39 macros        234.2  245.0  259.5   275.9  287.9  304.9   266.4
SS_eol axi_clk  362 registers    251.4  260.2  264.4   299.4  306.4  312.8   283.3
FF     core_clk 13,390 registers 152.3  163.9  175.7   177.7  193.8  209.0   178.8
FF     core_clk 39 macros        147.8  155.9  163.8   172.0  181.6  191.9   168.8
FF     axi_clk  362 registers    161.4  170.7  175.2   190.2  199.7  204.4   185.2
====== ======== ================ ===================== ===================== ======

4. Cells
========

The routed netlist's cells by kind, from ``scripts/cell_kinds.py`` on the
hand-off netlist, and the hold buffers by the logic around each, from
``make flow-hold-buffers``, were both run on the release build after the
run and are listed below.

============================ ======= ================= =======
Kind                         Cells   Hold buffers by   Buffers
                                     cause
============================ ======= ================= =======
SRAM macros                  39      header inputs     3,124
scan flip-flops              13,752  other inputs      299
clock gates                  1,460   scan links        1,649
clock tree buffers           1,753   macro inputs      2,126
hold buffers                 8,080   gate enables      0
port buffers                 1,053   outputs           2
repair buffers               11,308  others            880
tie cells                    28
other buffers and inverters  7,432
logic                        14,369
total                        59,274  total             8,080
============================ ======= ================= =======

The total counts the 39 macros with the 59,235 placed standard cells.

5. Hand-off views
=================

The comparison of the views' own timing with the sign-off report of this
run, from the ``handoff`` step::

    func   setup  SS_eol       17.79      17.79    +0.00  pass
    func   hold   FF           10.33      10.33    +0.00  pass
    shift  setup  SS_eol     5667.18    5666.47    +0.71  pass
    shift  hold   FF           10.33      10.33    +0.00  pass
    handoff_compare: 4 of 4 within 2 ps

The top check passed all 49 items at ``SS_eol`` and at FF, with the pin,
obstruction, supply and budget results of record R09. The reference
registers were those of R09. The ``handoff-bad`` step saw both checks fail
on bad views::

    func   hold   FF           12.69      10.33    +2.36  FAIL (over 2 ps)
    top_check: FAIL obstruction/M3                     0.0 % of the outline blocked

6. What is thin or was not checked
==================================

Hold at FF has 10.3 ps of margin in both modes, at the write data of a
route macro. Power, IR drop and every slack through a macro rest on the
SRAMs' typical-only models and are estimates. The deck judged 220 of the
die's 1,100 windows that sign-off draws, and the SRAMs are black boxes in
DRC and LVS. Sign-off's RTL check rests 52 of 45,579 compare points on
random cycles. The two control mutants 94 and 103 survive, and no proof has
decided them at the block's ports (record R10). The mutant proofs are not
part of ``make signoff`` and did not run here.
