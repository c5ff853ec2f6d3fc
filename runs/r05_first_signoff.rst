.. ===========================================================================
.. r05_first_signoff.rst : first whole sign-off run
.. ===========================================================================

============================
R05 First whole sign-off run
============================

1. Run
======

``signoff run signoff/bfer.toml -j 4`` on the routed block of run R04
(commit ``bd883ed`` with the scan-enable net names of ``be8ef2f``), both
modes, corners SS_eol, TT and FF. It took 39 minutes.

2. Verdict
==========

SIGNOFF FAIL, with 23 checks passed and gatesim, structure, power, ir, drc
and record failed. The lines below are excerpts of its report::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 286 unread inputs not listed under [[allow]]
    ERROR power        the workload test=workload fails on the final netlist:
            error: edge 2 (2000): scan_out bfff before the chains are stitched
    FAIL  gatesim      10 of 20 items passed
            fail final/test=outcomes: ... scan_out aee3 before the chains are stitched
    FAIL  drc          3 of 5 items passed
            fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 49483 of 'Min. spacing between V6 : 45nm'
    ERROR record       runs/signoff.csv has no row for bfer
    PASS  slack 36/36, clocks 16/16, electrical 13/13, equiv 6/6, rtl 7/7,
          crossings 2/2, lvs 7/7, routing 6/6, mutants 2/2, coverage 3/3

3. Diagnosis and fixes
======================

* The unread inputs are the header fields and payload bits that the
  interface description declares ignored, the reserved metadata byte, the
  AXI write strobes and address bits 1 and 0. They are now allowed by name,
  from a list that ``scripts/unread_inputs.py`` writes.
* The testbench expected ``scan_out`` low in functional mode, which holds
  only before the chains are stitched. On the routed netlist each scan_out
  shows the last register of its chain, so every gate-level run and the
  power workload failed at edge 2. The expectation was wrong and was
  removed; the synthesized netlist's ten runs had passed.
* M7.W.2: pdngen joined each M8 strap to the parallel M6 strap below it
  with one via stack whose M7 shape ran along the whole strap (430.9 um by
  0.288 um), across M7's direction. V6.S: the V6 cuts of those stacks stood
  34 nm apart against the deck's 45 nm. The stack's M7 is now split into one
  piece a column at a 128 nm pitch, with the V6 and V7 cuts on the same
  pitch.
* The record file is written by a run with ``--record``.

4. Figures
==========

Setup slack 16.8 ps, hold slack 9.7 ps, 66,367 timed endpoints, two
exceptions (the case analysis on scan_en in each mode), die area
105,900 um2, core area 103,080 um2, cell area 9,429 um2, 689 mm of signal
wire, 35,979 synthesized cells.
