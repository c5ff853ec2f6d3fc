.. ===========================================================================
.. r20_grade_causes.rst : the 1.1 layout timed at 666 ps
.. ===========================================================================

==========================================
R20 The release 1.1 layout timed at 666 ps
==========================================

1. What was run
===============

The layout of release 1.1 (record R19, DEF digest 450877e1) was timed with
the 1.5 GHz grade's constraints, a core period of 666 ps and an AXI period
of 1,332 ps, by sign-off's slack, clocks, electrical and sdc checks
(``signoff run signoff/bfer_1g5.toml --only sdc,slack,clocks,electrical``)
before anything was changed. The same checks of ``signoff/bfer.toml`` read
714 ps as before (setup +19.2 ps). Every setup end short of +10 ps at
SS_eol was then reported in OpenSTA on the netlist and sign-off's SS_eol
parasitics (``scripts/setup_paths.tcl``) and grouped by class
(``scripts/setup_classes.py``).

2. Result
=========

Sign-off's figures of the 1.1 layout at 666 ps are listed below.

=========================== ========== ========== ==========================
Check                       func       shift      Note
=========================== ========== ========== ==========================
Setup, SS_eol               -28.8 ps   +5,666 ps  186 of 32,692 ends miss,
                                                  -1.847 ns in all
Setup, TT                   +66.9 ps   +5,757 ps
Setup, FF                   +101.5 ps  +5,793 ps
Hold, FF                    +10.6 ps   +10.9 ps   unchanged from 714 ps
Clocks, electrical, sdc     pass       pass
=========================== ========== ========== ==========================

The ends short of +10 ps at SS_eol by class are listed below. Launch and
capture are the clock arrivals at the two registers as the path reads them,
late at launch and early at capture, so the 13% between the derates of
clock cells is in them. Levels count the cells of the data path, SLVT is
their share of it, and macro is the clock-to-output of a macro that starts
the path.

============================== ==== ===== ======== ========= ====== ======= ====== ==== ==== ======
Class                          Ends Miss  Worst    Total     Launch Capture Levels SLVT Wire Macro
                                          ps       ps        ps     ps             %    ps   ps
============================== ==== ===== ======== ========= ====== ======= ====== ==== ==== ======
Context and route read to      48   28    -28.78   -308.95   295.7  250.8   12.6   80   25.4 239.8
compare and first hit
Counter read-modify-write      42   14    -19.09   -120.58   302.6  258.1   17.0   87   18.7
Lane and disposition inputs    207  138   -24.16   -1340.54  port   243.8   7.0    82   19.8
Clock-gate enables             6    3     -20.14   -36.67    306.7  187.1   17.0   93   33.7
Other (lane to table port)     5    4     -19.49   -55.90    294.5  249.2   16.2   59   20.9
============================== ==== ===== ======== ========= ====== ======= ====== ==== ==== ======

No walker node loop, header input, AXI port, path between the clocks or
scan path came within 10 ps of the period.

3. What sets each class
=======================

Context and route read.
    The worst path runs from the read data of ``u_ctx_lookup.g_macro[7]``
    to ``candidate_route_address[3][3][1]``. The macro's clock-to-output is
    239.8 ps there (218 ps in the kit's model, with the 10% late derate of a
    typical-only view and the pin's load), and ten cells follow, eight of
    them SLVT, with 16 ps of wire. The macro's clock passes its clock gate
    and own leaf buffer and arrives at 285.5 ps late, while the register
    that captures takes 253.9 ps early. The macros' middles at SS_eol lie
    between 253.8 and 281.1 ps (mean 266 ps for the lookup and counter
    banks, 257 ps for the walkers), so they do arrive about 13 ps before
    the registers' middle of 278.0 ps on average; but this macro is one of
    the late ones.
Counter read-modify-write.
    From ``data_bypass`` through the 64-bit adder to ``sum[N][63]``: 17 to
    20 levels, nearly all SLVT already. Logic depth sets it, and the 45 ps
    between late launch and early capture.
Lane and disposition inputs.
    ``rep_ready[N]`` and ``disp_ready`` enable some 100 output registers
    each, through an OR, a fan-out tree and a mux. Their budget counts from
    the reference register's late arrival (292.7 ps), and the capture
    takes the register's early arrival, 243.8 ps on average, with no credit
    for the tree that both share (the path's reconvergence pessimism is 0).
    Some 35 ps of this is the derates on the whole tree, which no repair can
    take back while the middle stays where it is, and the rest is the lane
    registers lying 10 to 20 ps before the middle. The path also carried an
    HB1 delay cell of 44 ps at SS_eol whose hold slack at FF was 20 ps more
    than the target.
Clock-gate enables.
    From ``u_ctx_lookup.lookup_choice`` to the counter banks' clock gates:
    17 levels, and the gate's clock pin is 90 ps earlier than a register's.
Other.
    One lane's epoch register to the table port's outstanding count, 17
    levels.

The SLVT share of the whole block is 11.8%, against the 32% allowed, but
the failing paths are 80 to 93% SLVT already, so a Vt swap on them gains
little. The repair that built the layout aimed at 714 ps plus its margin
and stopped there.

4. Fixes called for
===================

=============================== =============================================
Class                           Fix
=============================== =============================================
Context and route read, counter Synthesis and layout aim at 666 ps; the
read-modify-write, clock-gate   repair then sizes, buffers and rebuilds these
enables, other                  paths, with SLVT where it pays.
Lane and disposition inputs     The same, and the registers that the ready
                                inputs reach clocked no earlier than the
                                middle; no delay cell on these paths beyond
                                what hold at FF needs.
=============================== =============================================

No class showed logic depth that a layout fix could not reach, so the RTL
was left as it is. The attempts that followed are record R21.
