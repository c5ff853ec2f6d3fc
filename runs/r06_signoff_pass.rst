.. ===========================================================================
.. r06_signoff_pass.rst : whole sign-off run that passed
.. ===========================================================================

==============================
R06 Sign-off pass
==============================

1. Run
======

``SIGNOFF_ARGS=--record scripts/signoff.sh`` (the recipe of ``make
signoff``) on commit ``e3268f8``: kit, synthesis, the flow to GDS, the
whole sign-off with ``-j 4`` and ``--record``, then the project's own
checks. It took 48 minutes, 44 of them in sign-off.

2. Changes since R05
====================

* The M6-to-M8 power stacks are single-cut vias on a 128 nm pitch along
  each strap. A first attempt with the M7 split over wide power cuts left
  1,614 M7 pieces under the minimum vertical width and 814 over the
  maximum width across M7's direction; the deck passed after the second.
* The unread header, metadata and AXI bits are allowed by name.
* The testbench no longer expects ``scan_out`` low on a stitched netlist.

3. Verdict
==========

The last lines of the sign-off report::

    PASS  gatesim      20 of 20 items passed
    PASS  power         4 of 4 items passed
    PASS  ir            2 of 2 items passed
    PASS  drc           3 of 3 items passed
    PASS  mutants       2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfer: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The own checks printed ``14 passed, 0 failed``: kit, synthesis, flow,
picture, sign-off, testbench, four-state check, scan shift, floorplan,
outline, clock trunk, clock skew, flow metrics and equivalence.

4. Figures
==========

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup slack, SS_eol             +9.0 ps (func), +5.67 ns (shift)
Hold slack                      +1.6 ps (shift, FF), +2.1 ps (func, FF)
Clock skew, port skew           47 ps, 19 ps
Clock slew at registers, TT     39 ps
Power, workload at 714 ps       133.5 mW, 109.7 mW of it in the macros
Static IR drop                  12.7 mV, 1.81%
Placed cells, utilization       57,708, 65.4%
Signal wire, vias               696 mm, 595,962
Deck markers judged             0 (139,441 in rules that stock blocks break)
Clock trunk on M5 to M7         98.9%
=============================== ==========================================

5. What is thin or was not checked
==================================

Hold slack at FF is under 3 ps in both modes; the flow's own report read
+7.5 ps, and extraction at sign-off took the rest. Power and IR drop rest on
the SRAMs' typical-only models and the stated macro powers. The deck ran
on 220 of the 1,100 windows of 10 um that sign-off draws; another seed
would check others. The SRAMs are black boxes in LVS and DRC.

Two control mutants of the draw survive, and the check passes without
them (18 of 20 against a bar of 14). Mutant 94 inverts bit 3 of a walker's
remaining count on every cycle, and the walker reads that count only every
second cycle, so the two flips cancel. Mutant 103 keeps walker 0's output
valid through a core reset, but the lane register reloads during the port
reset and the walker's node register is reset, so nothing reaches the
ports. Both were judged by reading the RTL, not by a proof.
