.. ===========================================================================
.. r14_views_pins.rst : hand-off models, clock slew and pin plan
.. ===========================================================================

=====================================
R14 Hand-off models, clock slew, pins
=====================================

1. Runs
=======

The hand-off views of the 1.0 layout were rebuilt (``make views``) and each
model arc was compared with flat timing of the routed netlist in the top
check, at ``SS_eol`` and FF. The checks below were then written, seen to
fail on bad inputs, and run again on the release candidate of record R13
(commit ``24e4a7a``).

2. Models within 1 ps of flat timing
====================================

The model writer leaves ``set_timing_derate`` out of the delay arcs: its
clock-to-output tables were the same with and without derates. The top
then gives the whole arc its 1.05 data derate, so the extra 3% of the
block's clock cells is lost, 5.4 to 7.0 ps on the launch paths at
``SS_eol``. The check arcs of the inputs carry the derates, but the top
drives a model pin as a lumped load where the flat netlist drives the port
net's RC, which left a few inputs optimistic (``s_axi_arvalid`` setup by up
to 7.3 ps, ``core_rst_n`` hold by 3.8 ps).

A second one-corner session now times each written model in the small top
under the hand-off constraints. Every arc that is not at least 0.2 ps
pessimistic against the flat netlist has its table shifted so that it reads
0.2 ps pessimistic (``make handoff-models``). Arcs that were already
pessimistic stay as written, up to 13.8 ps on the header input hold at
``SS_eol``. The top check fails each port group with an arc over 1 ps more
optimistic than flat timing.

The models as release 1.0 wrote them, on the candidate's layout, failed the
tightened check (``make handoff-bad-model``)::

    top_check: FAIL model/SS_eol/axi/input/setup       model less flat -0.2 to +7.3 ps, most at s_axi_arvalid fall, 2 arcs over +1.0
    top_check: FAIL model/SS_eol/axi/output/setup      model less flat +6.2 to +6.7 ps, most at s_axi_wready fall, 82 arcs over +1.0
    top_check: FAIL model/SS_eol/east/output/setup     model less flat +5.4 to +6.5 ps, most at rep_data[213] fall, 906 arcs over +1.0
    top_check: FAIL model/SS_eol/header/input/hold     model less flat -13.8 to +1.5 ps, most at hdr_meta[24] rise, 1 arcs over +1.0
    top_check: FAIL model/SS_eol/header/output/setup   model less flat +6.1 to +6.1 ps, most at hdr_ready fall, 2 arcs over +1.0
    top_check: FAIL model/SS_eol/test/input/hold       model less flat -0.2 to +3.6 ps, most at core_rst_n fall, 9 arcs over +1.0
    top_check: FAIL model/SS_eol/test/output/setup     model less flat +5.5 to +6.7 ps, most at scan_out[8] fall, 32 arcs over +1.0

The shipped models of the candidate read between 13.8 ps pessimistic and
0.19 ps pessimistic against flat timing on every arc, at both corners.

3. Clock slew at every clock pin
================================

The hand-off timing now reports the transition at every pin of both clock
networks, from the port through buffers and clock gates to the register and
SRAM clock pins (19,734 pins of ``core_clk`` and 485 of ``axi_clk``), at
``SS_eol`` and FF, and fails on any pin over the specification's 80 ps or on
an empty network. With the root buffer of ``core_clk`` made a BUFx2 in a
copy of the netlist it failed (``make handoff-bad-clock``)::

    handoff_timing: FAIL 2 clock pins over 80 ps at SS_eol, worst 131.18 ps at clkbuf_1_0_0_core_clk/A

The worst pins of release 1.0 and of the candidate are listed below (ps).
Release 1.0 broke the limit nowhere.

====== ======== ===================== ====== =========
Corner Clock    Worst pin             R11    Candidate
====== ======== ===================== ====== =========
SS_eol core_clk clkbuf_1_0_0 input    62.52  61.70
SS_eol axi_clk  clkbuf_leaf_3 input   59.70  60.96
FF     core_clk clkbuf_1_0_0 input    57.75  57.32
FF     axi_clk  clkbuf_leaf_3 input   54.94  56.66
====== ======== ===================== ====== =========

The R11 figure at ``SS_eol`` is at ``clkbuf_leaf_177_core_clk``.

4. Pin plan
===========

``scripts/pin_plan.py`` wrote the outline, the 1,447 signal pins (834 west
and 458 east on M4, 118 north and 37 south on M5) and the 80 supply shapes
on M9 of the 1.0 abstract to ``flow/pin_plan.txt``, and refuses to write
unless the abstract and the DEF agree on every shape. The flow fixes every
signal pin at its rectangle, and the top check reads its edges and layers
from the plan. The pin check (``make handoff-pins``) compares an abstract
with the plan. On a copy with the outline 1 um wider, ``core_clk`` moved by
1 um and one VSS strap removed it failed (``make handoff-bad-pins``)::

    pin_check: FAIL outline bfer                   435.979 x 243.452 um at 0.000 0.000, plan bfer 434.979 x 243.452 um at 0.000 0.000
    pin_check: FAIL signal  core_clk               moved to M5 225.064 0.000 225.088 0.084, plan M5 224.064 0.000 224.088 0.084
    pin_check: FAIL supply  VSS                    lost M9 423.452 2.017 425.052 241.389

On the candidate's abstract it passed with 0 differences. The top check now
has 48 items, since the clocks count with the south edge.

5. What was not checked
=======================

The model shifts are made at the drivers and loads of the hand-off
constraints, and a chip that drives the inputs otherwise was not checked.
The top check reads functional mode at ``SS_eol`` and FF, not shift mode or
TT. The views' stand-alone timing against sign-off's report runs only in
``make signoff``, which needs that report.
