.. ===========================================================================
.. r21_grade_closure.rst : closing the 666 ps grade on one layout
.. ===========================================================================

==========================================
R21 Closing the 666 ps grade on one layout
==========================================

1. What was run
===============

Fourteen layouts were built from the netlist that synthesis gives at the
constraints' new default of 666 ps, each judged by sign-off's slack check
of ``signoff/bfer_1g5.toml`` (electrical too from A8 on), and the last by a
whole sign-off of both configurations. Every layout keeps the outline, pins,
floorplan, power grid and clock tree settings of release 1.1. Setup is at
SS_eol in functional mode and hold at FF, the worse of the two modes.

=== =============================================== ========= ===== ========= ======
Run Change                                          Setup     Ends  Total     Hold
                                                    666 ps    short ps        ps
=== =============================================== ========= ===== ========= ======
A1  Synthesis and layout at 666 ps; the hold ECO    -11.4     4     -25.4     +10.6
    adds cells only
A2  East input registers early by 7.5 ps or more    -6.7      38    -62.3     +10.8
    get a clock buffer
A3  The same for those early by 3 ps, 16 pins a     -1.1      2     -1.9      +10.9
    buffer
A4  No hold repair after the clock tree             -29.6     n/a   -619      n/a
                                                    (flow)
A5  Delay cells off paths short of 15 ps before     -6.0      n/a   -47.2     n/a
    the ECO, their nets left alone                  (flow)
A6  Nets of paths short of 45 ps left alone         -3.5      9     -13.2     +10.9
A7  Port nets of those paths left alone too         +17.1     0     0         +10.9
A8  Every port buffer held from the tree on         +2.1      0     0         +10.7
A9  A7, and a buffer again at ports that            +14.9     0     0         +10.8
    placement left without one
A10 A9, the tree without its wait for later trees,  n/a       n/a   n/a       n/a
    the core root padded to an aim
A11 A10, the port buffer restored after the tree    n/a       n/a   n/a       n/a
A12 A11 with the wait, the AXI root padded as in    n/a       n/a   n/a       n/a
    1.1
A13 The AXI root padded to the core's arrival, its  +17.7     0     0         +10.5
    last buffer sized
A14 A13, the restored port buffer held              +5.6      0     0         +10.9
=== =============================================== ========= ===== ========= ======

A1 to A3 and A6 to A9 are read by sign-off; A4 and A5 only by the flow's
own final report, whose reading was 5 ps worse than sign-off's on A3.

2. Causes and fixes
===================

A1 repaired every class of record R20 but one to more than +10 ps. The 28
ends left short of it were all ``rep_ready[N]`` and ``disp_ready`` paths
into the lane and disposition registers, whose worst path read a skew of
-49 ps between the reference register's late edge and the capture's early
one (the router's report of failing paths). About 35 ps of that is the
derates on the tree, and the rest the capture registers' being clocked 10
to 20 ps before the mean.

A2 and A3 gave each leaf's group of those registers that was early of the
mean a buffer of its own ahead of their clock pins (``flow/cts.tcl``, 173
of 474 registers in A3, their mean arrival then 288.0 ps against 279.2 ps
for all). A2's bound of 7.5 ps left lane 1's registers 25 ps early. In A3
the lanes met +10 ps, and the disposition port was left. Its path to
``disp_data[43]`` carried three HB1 delay cells, 90 ps at SS_eol, while its
hold slack through them at FF was +26 to +35 ps, against a target of 10:

.. code-block:: text

    hold26471 HB1xp67_ASAP7_75t_L hold slack through: 25.89 ps
    hold25661 HB1xp67_ASAP7_75t_L hold slack through: 35.46 ps
    hold22863 HB1xp67_ASAP7_75t_L hold slack through: 32.52 ps

One of them came from the hold ECO, which times FF alone and cannot see
what a cell costs at SS_eol, and two from the repairs after the tree and
after routing. A4 left hold after the tree to the repair after routing,
which then padded 2,761 ends on routed wires and lost 30 ps of setup, so
it was dropped.

A5 to A7 added a stage between routing and the hold ECO
(``tools/hold_trim.tcl``): at SS_eol alone it takes the delay cells off the
worst path of every end short of 15 ps and lists the nets of the worst
paths of the ends short of 45 ps, which the ECO then leaves alone. No delay
cell had to come off on these layouts; what closed the grade was keeping
the ECO's padding off the late paths. A6 still lost 30 ps to a delay cell on
the ``disp_ready`` port net itself, which the list did not name, and A7,
which names the input port nets too, reached +17.1 ps.

The whole sign-off of A7 then failed one item: ``rep_ready[0]`` met an OR
and an AND gate with no buffer between. Timing-driven global placement had
taken its port buffer off. A8 held every port buffer from the tree on,
which did not bring that one back and cost 15 ps and a slew of 154.2 ps at
``scan_out[15]``, so it was dropped. A9 gives a port a buffer again right
after global placement where no single buffer or inverter stands at it
(``flow/port_buffers.tcl``, one port), and is the release layout: DEF
digest 6db35002, rebuilt the same in the base folder, until its whole
sign-off showed its clock middles.

3. Clock middles
================

The same GDS serves the 1.4 GHz chip, whose tree balances against the
middles of release 1.0 (279.0 and 283.3 ps at SS_eol, 178.8 and 185.2 ps at
FF), so each must stay within 5 ps of them. The whole sign-off of A9 read
291.0 and 302.6 ps at SS_eol, and that of A1 267.7 and 271.5 ps: the tree
builder put the core tree anywhere in 25 ps from one layout to the next. On
A9 it had built the core tree up to 101 ps later than it could, to spare
hold cells on paths into a later tree. The tree is therefore padded to an
aim above its root (``flow/cts.tcl``): delay buffers go in ahead of the
root until the registers' mean on placement estimates reaches the aim, and
the last buffer is sized for the nearest mean. The aim of 290.5 ps is the
middle of release 1.0 plus the 11.5 ps that repair and routing took off the
estimate on A1 to A7.

Without the builder's wait (A10 and A11) the core tree came out at 305.6
and 298.9 ps as built, past the aim, so the wait stayed. A11 also moved the
restored port buffer to after the tree, which gave back the placement of
A1 to A7 and with it a core tree of 279.2 ps as built. A12 padded it to
292.3 ps, but the AXI tree's one BUFx4 overshot its aim by 12 ps, and the
routed AXI middle read 292.9 ps. A13 pads the AXI root the same way, to the
core registers' arrival where the two clocks meet, and read the middles
below on the routed layout.

======== ======== ============ ============= =============
Clock    Corner   Release 1.0  A14           Difference
======== ======== ============ ============= =============
core_clk SS_eol   279.0 ps     277.8 ps      -1.2 ps
axi_clk  SS_eol   283.3 ps     284.1 ps      +0.8 ps
core_clk FF       178.8 ps     177.0 ps      -1.8 ps
axi_clk  FF       185.2 ps     184.0 ps      -1.2 ps
======== ======== ============ ============= =============

A13's repair after the tree rebuilt the cone behind ``rep_ready[0]`` once
more with the restored buffer in it. A14 holds that one buffer, a BUFx6f, at
its size, which passes every check but leaves the ``rep_ready[0]`` paths
the worst at 666 ps, +5.6 ps against the +10 ps aimed at. A14 is the
release layout, DEF digest de8d5411. Letting the repair size that buffer
while keeping it, or restoring it as a stronger cell, was not tried for
lack of time.

4. What was not done
====================

No RTL was changed: every class met the period by layout. The SLVT share stayed
low, since the repair chose SLVT only where it paid. The ECO's margin of
10.8 ps and the trim margins of 15 and 45 ps were set once from the paths
above and not varied.
