.. ===========================================================================
.. release_notes.rst : release notes of bfer
.. ===========================================================================

=========================
Hermon-BFER release notes
=========================

1. Release 1.6
==============

Release 1.6 repairs three faults at the ports, each present since release
1.2, and is laid out afresh:

* A ``COMMIT`` cut off by an AXI reset after the core had taken it could
  write an all-zero entry. The core now takes the staged word with the
  request, so the entry ends with its old word or the staged one.
* After an AXI reset of one AXI cycle, the response of the dropped
  transaction could transfer at AXI edge b. The slave's ready and valid
  outputs are now low in the cycles that end at AXI edges a+1 to b+1.
* A sender whose ``hdr_valid`` repeated every two cycles in the phase that
  ``hdr_ready`` did not take was never served. Each slot is now offered in
  both of its cycles, and ``hdr_ready`` is low in the cycle after every
  transfer, where before it was never high in two consecutive cycles.

Two figures at the ports change with the third repair. The record of a
header that transfers at edge t is offered from edge t+9 and can transfer at
t+10, so the disposition latency is 10 cycles for every header, up from 9
and within the specification's limit of 10. A statistics register counts a
record at t+8, or t+9 for a header taken in the first cycle of its slot.
The rate, the formats, the registers and every other rule of the interface
description are unchanged, and so are the outline, the signal pins and the
supply pins, which the pin check confirms against release 1.0.

The RTL of releases 1.3 and 1.5 and the repairs are one source in ``rtl/``,
and the layout is a new run of the flow on it. The ECO of release 1.3, the
spare cells of release 1.4 and the metal-only change of release 1.5 are
not in this layout, which carries no spare cells. Every cell, the clock
tree, the hold cells and the scan chains are new, so every hand-off view
is rewritten and a scan test program must be generated again. The
``core_clk`` middle stays within 1.5 ps of release 1.0's, and the
``axi_clk`` middle moves by up to 6.1 ps. The testbench and model stay as
locked, and the new cases are a patch applied after those of releases 1.3
and 1.5. The scripts and patches of the 1.3 to 1.5 layouts stay in the
tree and run from commit ``b8be032``. The figures stand in the README and
in records R29 and R30, and the Hermon-BFER integration guide describes what
a user of 1.5 must know. Release 1.6 is tagged ``v1.6`` on the commit that
records R30.

1.1 Changes since release 1.5
-----------------------------

The changes are listed below, each with the record that gives its figures.

=============== =============================================================
Run             Change
=============== =============================================================
R29             The three faults and their causes, the repair of each, the
                bench cases that fail before it, four layouts of the flow on
                the repaired RTL, and the record runs of both grades.
R30             Release run of both grades on the new layout.
=============== =============================================================

Each release is tagged on the commit that records its release run, as
listed below.

======= ==== ============== ==============
Release Tag  Commit         Record
======= ==== ============== ==============
1.6     v1.6 records R30    R30
1.5     v1.5 b8be032        R28
1.4     v1.4 7558a83        R26
1.3     v1.3 001296b        R24
1.2     v1.2 96399fd        R22
1.1     v1.1 4dc2dd4        R19
1.0     v1.0 25941db        R11
======= ==== ============== ==============

1.2 Known limits
----------------

The 1.5 GHz grade's worst setup slack is +0.16 ps, against +8.3 ps in
release 1.5 and the +10 ps aimed at since release 1.2. Its paths run from
``rep_ready[0]`` to the lane registers, through repeaters along the way from
the pin, as in every release. Through the slow model the same input reads
0.004 ps short of its budget at 666 ps, and the views' shift-mode setup lies
2.01 ps from sign-off's against a 2 ps tolerance, so the hand-off check is a
recorded miss. The ``axi_clk`` middle at ``SS_eol`` lies 6.1 ps after
release 1.0's, beyond the 5 ps that the chip's tree absorbs, so a chip
balanced against release 1.0 takes the new insertion delay (integration
guide, section 3.2). The bench cannot see the edge at which the
core takes a clear, so the clear's look-ahead at the header port is not
checked. The layout has no spare cells for a later metal-only change. A
counter read that issues at the edge where its wait reaches eight slots
still closes one slot (the Hermon-BFER design review, H4). The deck's
coverage of the die stays as recorded in R18, and power, IR drop and macro
slacks rest on the SRAMs' typical-only models.

2. Release 1.5
==============

Release 1.5 adds the control bit ``CTRL.PROTO_DROP`` (bit 2). While it is 1,
a header whose first failing check is reason 5 (proto neither 2 nor 4) gets
outcome drop in place of punt, keeps reason 5, is counted by ``STAT_DROP``
in place of ``STAT_PUNT``, changes no other counter, sends no descriptor and
leaves at the same fixed latency. The bit resets to 0 with the core reset,
applies to headers by the write rule of ``MISS_DROP``, and is independent of
it. With ``PROTO_DROP`` at 0 every functional port cycle is that of release
1.4; software that wrote ``CTRL`` with 0 to 3 sees no change.

The bit is a metal-only change of the 1.4 layout: 18 spares of 10 clusters
are wired into the logic, and no cell is added, removed, moved or resized,
fill and decap included. The masks that change are M1 to M7 and V1 to V6;
every layer below M1, M8, M9, V7, V8, the power grid, the outline and every
signal and supply pin are those of release 1.4. The new register joins
chain 1, which becomes 894 long with polarity true. The RTL, model and
testbench changes are patches applied after those of release 1.3, which
stay as they were. The figures stand in the README and in record R28, and
the Hermon-BFER integration guide of that release described what a user of
1.4 must know. The hand-off views' port budgets now count from the
registers that sign-off took at the mean clock arrival, so the views are
written after sign-off. Release 1.5 is tagged ``v1.5`` on the commit that
records R28.

2.1 Changes since release 1.4
-----------------------------

The changes are listed below, each with the record that gives its figures.

=============== =============================================================
Run             Change
=============== =============================================================
R27             Plan of the metal-only change: the fan-in cones read from the
                1.4 netlist, the gates of the spare mix by instance, the
                register in cluster c062 on an ungated ``core_clk`` leaf,
                the branch through six branch buffers, chain 1, the masks
                that may change and the counts that the run must match.
R28             Release run of both grades on the metal-only database, with
                the base-layer check, the spare check and map with the used
                spares, the leaf's sinks, the new paths and the branch, the
                proofs and the deck draws chosen to cover the new nets and
                the used clusters.
=============== =============================================================

Masks changed from release 1.4: M1, M2, M3, M4, M5, M6, M7 and V1, V2,
V3, V4, V5, V6. Masks kept: every layer below M1, V7, M8, V8 and M9.

Each release is tagged on the commit that records its release run, as
listed below.

======= ==== ============== ==============
Release Tag  Commit         Record
======= ==== ============== ==============
1.5     v1.5 records R28    R28
1.4     v1.4 7558a83        R26
1.3     v1.3 001296b        R24
1.2     v1.2 96399fd        R22
1.1     v1.1 4dc2dd4        R19
1.0     v1.0 25941db        R11
======= ==== ============== ==============

2.2 Known limits
----------------

The leaf's other sinks move by up to 2.2 ps at ``SS_eol`` against the 1 ps
aimed at, and the worst setup slack stands 2.29 ps above release 1.4's at
both grades, outside the 0.5 ps band; both are recorded with their three
attempts in R28 and listed in ``signoff/pending``. The four-state check
sends no reason-5 header and writes no ``CTRL`` bit above 0, so it does not
cover the new bit. The six clusters of the branch (c062, c055, c034, c022,
c013 and c005) have no branch buffer left, and c051 and c055 no buffer, so
a later branch along that way must take its buffers from other clusters.
The 1.5 GHz grade's setup margin stays short of the +10 ps aimed at in
release 1.2. The deck's coverage of the die stays as recorded in R18.
Mutants 94 and 103 still survive, and power, IR drop and macro slacks rest
on the SRAMs' typical-only models.

3. Release 1.4
==============

Release 1.4 adds spare cells to the database of the 1.3 layout, so that a
later change of the logic can be made in the metal and via layers alone.
The RTL, model and testbench of 1.3 stay as released. Its 91 clusters, each
a scan flip-flop, gates and buffers with a tie cell of their own, stand in
free sites under no wire of M1 to V2 and add 1,183 spare cells of
136.66 um2 (1.50% of the cell area of 1.3) and 91 tie cells. Every spare
input is held low by its cluster's tie cell and every output is open. No
existing cell is moved, removed or resized, no existing net's wiring
changes, and every clock net and scan chain is that of 1.3. The spare
database, DEF and GDS are the hand-off from this release on, with a spare
map beside the views. The outline, every signal pin and every supply pin
are those of release 1.0, and every functional port cycle is that of
release 1.3. The figures stand in the README and in record R26,
and the Hermon-BFER integration guide of that release described how a
change uses the spares and what a user of 1.3 must know. Release 1.4 is
tagged ``v1.4`` on the commit that records R26.

3.1 Changes since release 1.3
-----------------------------

The changes are listed below, each with the record that gives its figures.

=============== =============================================================
Run             Change
=============== =============================================================
R25             Plan of the spare clusters: the mix of a cluster, its count
                from 1.5% of the cell area, the sites under no M1 to V2 wire,
                the distance rule, the long branch through four clusters,
                the ties and marks, and the expected counts. Sign-off's goals
                count the new tie nets with the changed nets, the census
                lists the spares in a row of their own, and the clock wiring
                check allows no clock net to differ.
R26             Release run of both grades on the spare database, with the
                spare check, the spare map and the deck draws chosen to cover
                the clusters.
=============== =============================================================

Each release is tagged on the commit that records its release run, as
listed below.

======= ==== ============== ==============
Release Tag  Commit         Record
======= ==== ============== ==============
1.4     v1.4 records R26    R26
1.3     v1.3 001296b        R24
1.2     v1.2 96399fd        R22
1.1     v1.1 4dc2dd4        R19
1.0     v1.0 25941db        R11
======= ==== ============== ==============

3.2 Known limits
----------------

No branch through the spares has been timed. The branch of release 1.3
through four clusters is expected to meet 666 ps with about the 59 ps that
record R23 estimated, and every change built from the spares must be timed
after routing. The scan test does not cover the spares, so a spare brought
into use needs a test of its own. The 1.5 GHz grade's setup margin,
+6.0 ps, stays short of the +10 ps aimed at in release 1.2. The deck's
coverage of the die stays as recorded in R18. Mutants 94 and 103 still
survive, and power, IR drop and macro slacks rest on the SRAMs' typical-only
models.

4. Release 1.3
==============

Release 1.3 adds the control bit ``CTRL.MISS_DROP``, with which route
misses (reason 7) leave as drops rather than punts, so that a table reload
cannot flood the punt path (the interface description, sections 5.4, 6.1
and 6.2). The change is an ECO on the database of the 1.2 layout: the RTL,
model and testbench of 1.2 stay as released, the change stands as patches
that make applies to copies, and the ECO adds 13 logic cells in free sites
and routes 30 nets again, with no existing cell moved or resized and every
clock net but the new register's leaf wired as in 1.2. The ECO database,
DEF and GDS are the hand-off from this release on. The outline, every
signal pin and every supply pin are those of release 1.0, and with the bit
at 0 every functional port cycle is that of release 1.2. The figures stand
in the README and in record R24, and the Hermon-BFER integration guide of
that release listed what a user of 1.2 must know. Release 1.3 is tagged
``v1.3`` on ``001296b``, the commit that records R24.

4.1 Changes since release 1.2
-----------------------------

The changes are listed below, each with the record that gives its figures.

===== =============================================================
Run   Change
===== =============================================================
R23   Plan of the ECO: the netlist reading, the timing of the
      touched paths on the 1.2 layout, the free sites, the clock
      leaf of CTRL's read-back register (ENABLE's leaf clocks port
      registers), the scan place after ``read_word[0]`` in chain 2,
      the expected counts and the two-step equivalence route.
R24   Release run of both grades on the ECO database, with the
      deck draws chosen to cover the ECO's cells and nets. The
      hand-off comparison takes the final DEF's entry of an ECO
      sign-off report by its path, and the outline check, with a
      bad case, measures the SLVT share of the ECO layout.
===== =============================================================

4.2 Known limits
----------------

The 1.5 GHz grade's setup margin stays short of the +10 ps aimed at in
release 1.2. Its worst paths run from ``rep_ready[0]`` behind the held
BUFx6f port buffer; swapping that buffer in place for BUFx8, BUFx10,
BUFx12f or BUFx16f read 0.2, 3.8, 8.3 and 5.5 ps of slack against 7.3 ps
as laid out (a reading without sign-off's derates), so no size buys more
than 1 ps and the buffer was left alone. The deck's coverage of the die
stays as recorded in R18. Mutants 94 and 103 still survive, and power, IR
drop and macro slacks rest on the SRAMs' typical-only models.

5. Release 1.2
==============

Release 1.2 is the layout of the release run R22. The same GDS, abstract
and pins sign off at 1.4 GHz (714 ps) under the unchanged limits and as a
1.5 GHz speed grade at 666 ps, with the AXI clock at half the core clock in
both. The outline, every signal pin, every supply pin and the cycle
behaviour at the ports are those of release 1.0, and each clock's middle
lies within 2.1 ps of release 1.0's. The figures of the release stand in
the README and in record R22, and the Hermon-BFER integration guide of that
release gave the grade and each figure that moved. Release 1.2
is tagged ``v1.2`` on ``96399fd``, the commit that records R22.

5.1 Changes since release 1.1
-----------------------------

The changes are listed below, each with the record that gives its figures.

===== =============================================================
Run   Change
===== =============================================================
R20   The 1.1 layout was timed at 666 ps (setup -28.8 ps, 186 ends)
      and its failing ends grouped by class.
R21   Synthesis and layout aim at 666 ps, the constraints' new
      default; the 1.4 GHz sign-off sets 714 ps. The registers that
      the east ready inputs reach are clocked no earlier than the
      mean. A stage at SS_eol before the hold ECO keeps its delay
      cells off late paths, and the ECO only adds cells. A port
      that placement left without a buffer gets one again. The
      core and AXI roots are padded to hold the middles of release
      1.0.
R22   Release run of both grades.
===== =============================================================

5.2 Known limits
----------------

The 666 ps grade signs off with +5.6 ps of setup slack at SS_eol,
short of the +10 ps that was aimed at, on the ``rep_ready[0]`` paths behind
the port buffer restored after the tree, which is held at its size
(record R21). Power, IR drop and every slack through an SRAM rest on the
SRAMs' typical-only models and are estimates. The deck judged 67.0% of the
die's windows over the draws of release 1.1, and the draws of R18's seeds
on this layout are listed in record R22. The two surviving control mutants
are explained by reasoning in the testbench report, and no proof at the
block's ports has decided them.

6. Release 1.1
==============

Release 1.1 is the layout of the release run R19. It keeps the RTL, the
constraints, the outline, every signal pin and every supply pin of release
1.0, so a chip placed against release 1.0 needs nothing new. The figures of
the release stand in the README and in record R19, and the Hermon-BFER
integration guide of that release listed each figure that moved. The first
release run of 1.1, R16, left the hold-cell target and one hand-off
comparison missed; the layout of R19 replaces it, and the tag ``v1.1`` now
marks the commit that records R19, ``4dc2dd4``.

6.1 Changes since release 1.0
-----------------------------

The changes are listed below, each with the record that gives its figures.

===== =============================================================
Run   Change
===== =============================================================
R12   The hold census counts every cell added for hold, on either
      side of the clock, with its area, and reads release 1.0 at
      8,142 cells and 632.6 um2. The worst hold paths of each class
      were read, and the repair's overshoot found the largest cause.
R13   Hold is padded with the kit's delay cells, only at ends that
      miss their margin: 8 ps after the tree, 13.5 ps after routing,
      none on global routes. 4,256 hold cells of 297.8 um2 remain,
      with the placement and clock trees of release 1.0. The target
      of 4,000 cells is missed and stays open.
R14   The Liberty models are shifted arc by arc to flat timing and
      the top check fails any arc over 1 ps optimistic. The hand-off
      timing measures clock slew at every clock pin against 80 ps.
      The signal pins are fixed by the coordinates of a pin plan
      written from the 1.0 abstract, and the pin check compares
      every abstract with it.
R15   The deck ran on eight more draws of windows of the first
      release candidate, 52.8% of the die in all, with no marker in
      a judged rule. The target of 80% stays open.
R16   First release run of 1.1, replaced by R19.
R17   A hold ECO after routing times each sign-off mode at FF alone,
      on the parasitics of sign-off's extractor, and pads the ends
      short of 10.8 ps; the repair after routing pads to 11.5 ps.
      3,657 hold cells of 261.9 um2 remain, and the target of 4,000
      cells is met. The views' constraints take the reference
      register nearest each corner's own, and their timing agrees
      with sign-off's within 0.15 ps.
R18   The deck ran on fourteen draws of the release layout, seven of
      them chosen by the windows that their clips add, with no marker
      in a judged rule. The target of 80% stays open.
R19   Release run.
===== =============================================================

6.2 Known limits
----------------

Power, IR drop and every slack through an SRAM rest on the SRAMs'
typical-only models and are estimates. Hold at FF has 10.6 ps of margin in
functional mode. 1,084 hold cells still sit behind the header inputs, whose
minimum delay counts from the reference register's early clock edge. The
hold ECO turned 21 setup buffers into delay cells, and one of them gives
the worst data slew, 146 ps at ``SS_eol`` against the limit of 150 ps. The
deck judged 67.0% of the die's windows over all draws of the release
layout. The two surviving control mutants are explained by reasoning in the
testbench report, and no proof at the block's ports has decided them.

7. Release 1.0
==============

Release 1.0 is the layout of the release run R11, signed off at the
end-of-life slow corner with the whole sign-off under its release bars.
The RTL and the outline are those of run R06, the first sign-off pass. The
figures of the release stand in the README and in record R11. It is tagged
``v1.0`` on commit ``25941db``.

7.1 Views
---------

``make views`` builds the hand-off views of the routed block in
``build/flow/views``, as listed below. The Hermon-BFER integration guide
(section 6) describes how each is made and what rests on typical-only SRAM
models.

==================== ==================================================
View                 Contents
==================== ==================================================
``bfer.gds``         routed layout, SRAMs as references
``bfer.lef``         abstract, pins on M4 and M5, supply pins on M9
``bfer_slow.lib``    timing model at ``SS_eol``
``bfer_fast.lib``    timing model at FF
``bfer.v``           routed netlist with scan chains
``bfer.spef``        parasitics from sign-off's extractor and rules
``bfer_func.sdc``    functional constraints, stand-alone
``bfer_shift.sdc``   shift constraints, stand-alone
==================== ==================================================

``make handoff-check`` times the views on their own against sign-off's
slack and reads the abstract and models into a small top.

7.2 Changes since R06
---------------------

The changes since the first sign-off pass are listed below, each with the
record that gives its figures.

===== =============================================================
Run   Change
===== =============================================================
R07   Die and core fixed by coordinates. The repair after routing
      extracts every net and pads hold to 10 ps, and the kit set-up
      writes the fast corner for the flow. Hold at FF rose from
      +1.6 ps to +10.9 ps.
R08   M8 joined to M6 through M7 straps in place of single-cut
      stacks. Setup at ``SS_eol`` rose from +9.0 ps to +17.8 ps, and
      the GDS shrank from 132 MB to 89 MB.
R09   Stand-alone per-mode SDCs written after the clock tree, the
      sign-off extractor's SPEF in the views, and checks that time
      the views against sign-off and read them into a top.
R10   The proof harness for surviving mutants refutes a control.
      Mutants 94 and 103 stay listed as surviving.
R11   Release run and the integration guide.
===== =============================================================

7.3 Known limits
----------------

Power, IR drop and every slack through an SRAM rest on the SRAMs'
typical-only models and are estimates. The deck judged a sample of 220 of
the die's 1,100 windows. Hold at FF has 10.3 ps of margin, and about 3,100
hold buffers sit behind the header inputs because their minimum input
delay of 0 ps counts from the mean clock arrival. The two surviving control
mutants are explained by reasoning in the testbench report, and no proof at
the block's ports has decided them.
