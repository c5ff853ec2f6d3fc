.. ===========================================================================
.. r28_release.rst : release run of release 1.5
.. ===========================================================================

===============
R28 Release run
===============

1. Runs
=======

The plan of record R27 was applied to the 1.4 database, which make rebuilt
from the 1.2 and 1.3 databases and checked against release 1.4's DEF
(digest ``0879fbe4``, equal). The metal-only layout has DEF digest
``4c3fcfdf``.

The deck draws came first. The drc check ran on the metal-only layout of
the 1.5 GHz configuration, each draw with its own ``--out``, side by side
at 2 threads each: sign-off's own draw and seeds 1 and 3, chosen in the
trial runs from the clips of candidate draws so that the judged windows
reach every used spare and new net (``make metal-deck-draws``). All three
ran to the end, in 86 to 88 minutes, beside a CI run. The objects in
judged windows were counted from each draw's clips (``make
metal-deck-cover``).

======= ===== ============ ============= ======= ===== ===== ==== =====
Draw    drc   Judged rules Stock markers Windows Cells Nets  New  Union
======= ===== ============ ============= ======= ===== ===== ==== =====
own     pass  0            91,959        220     16    18    34   34
seed 1  pass  0            94,690        220     14    15    2    36
seed 3  pass  0            92,649        220     16    18    0    36
======= ===== ============ ============= ======= ===== ===== ==== =====

No draw found a marker in a judged rule, so nothing was fixed or run again.
The own draw left ``spare_c013_branch_0`` and ``spare_c022_branch_0``
outside its windows; seed 1 judged both, so all 18 used spares and all 18
new nets lay in a judged window. Seed 3 added no object on this layout.
The union of windows was not counted; each draw judged 220 of the die's
1,100 windows, and the 80% coverage of release 1.1 stays open as recorded
in R18. The own draw of the 1.4 layout (R26) had 91,924 stock markers
against this layout's 91,959, all in the 13 rules that stock blocks break
too.

Then the whole sign-off of both metal-only configurations ran with
``--record`` in the development tree, side by side at 7 threads each. Both
gave SIGNOFF PASS, 30 checks passed each (antenna, rebuilt, levels and
record not applicable), in 52 minutes each, and their
``runs/signoff.csv`` was committed as ``08bf12a``.

A release run was started from a clean clone of ``08bf12a``. While it ran,
the own checks of the development tree that read sign-off's reports were
run on the record runs' reports, and the hand-off comparison failed::

    mode   check  corner    hand-off   sign-off     diff  result
    func   setup  SS_eol       53.69      56.29    -2.60  FAIL (over 2 ps)

The views' constraints count the port budgets from one register for both
corners, chosen nearest the registers that the budget procedure takes at
the mean arrival in a session of each corner alone. Those sessions read the
flow's parasitics, while sign-off extracts its own, and among the more than a
hundred registers within 0.1 ps of the mean they picked others than
sign-off did (``g_walker[6].u_walker.array[8][58]`` where sign-off took
``g_walker[2].u_walker.table_word[6]`` at ``SS_eol``). The two have the
same middle but late edges 2.6 ps apart, which the budgets and the setup
of the port paths follow. The views now take each corner's register from
sign-off's effective constraints of the run (``HANDOFF_REFERENCES``,
commit ``6567f96``), and ``make signoff`` writes the views after sign-off
(``9ef32ef``); the comparison then gave +0.49 ps. The same choice is the
cause of the setup band miss of section 5. The release run of ``08bf12a``
was stopped during its first sign-off run, having passed every step before
it, and a new one was started.

The release run of record followed, from a clean clone of ``9ef32ef``
with an empty build folder: ``make signoff SIGNOFF_ARGS=--release
NUM_CORES=8 SIGNOFF_CORES=14``. It rebuilt the 1.2 DEF with digest
``de8d5411``, the 1.3 DEF with digest ``693dd556`` and the 1.4 DEF with
digest ``0879fbe4``, each equal to its release's and checked by make, and
the metal-only DEF with digest ``4c3fcfdf``, equal to the record runs'.
The two sign-off runs took 1,946 s and 1,985 s; for most of the second, CI
ran beside them on the same machine. Every figure of both configurations'
sign-off reports equals the recorded one in ``runs/signoff.csv`` (sign-off's
record check, 17 of 17 items each). The pictures that the run redrew are
byte for byte the committed ones. The whole run took 7,907 s (132
minutes), longer than R26's 58 minutes because of the two sign-off runs'
length and the CI run beside them.

2. Verdict
==========

The release run of record (clean clone of ``9ef32ef``) ended with these
verdicts and own checks (excerpts of ``build/signoff_own/*.log``)::

    SIGNOFF PASS bfer_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bfer_1g5_metal_eco: 31 passed; not applicable: antenna, rebuilt, levels
    metal: the rebuilt 1.4 DEF has the digest of release 1.4
    base_layers: PASS all 5 rules, 13 layers allowed to change, 68 s
    clock_wiring: PASS 3135 clock nets compared, 3134 equal, 1 allowed to differ
    outline_check: SLVT 10359 of 55390 cells, 18.7 % (at most 32 %)
    equivalence: u_table_port.proto_drop$_DFFE_PP_ paired by name with spare_c062_sdfh_0
    equivalence: proved
    pin_check: 0 differences
    leaf-sinks       MISS  (signoff/pending)
    figures          MISS  (signoff/pending)
    recorded misses: leaf-sinks figures
    55 passed, 2 recorded misses, 0 failed

In sign-off, ``frozen`` passed 12 of 12 items with 0 cells added, removed,
resized or moved and 39 nets routed again, ``record`` 17 of 17 items
against ``runs/signoff.csv`` and ``goals`` 9 of 9, at both grades. The 57
steps of ``make signoff`` are the rebuild of 1.2, 1.3 and 1.4 with their
digest checks and the 1.4 parasitics, the 1.5 sources, synthesis and
metal-only stage with its parasitics, the picture, both sign-off runs, the
views and spare map, the twelve bench runs on the 1.5 copies, the
four-state check, the scan shift simulation, the wiring comparison and its
bad case, the routing stage's bad case, the base-layer check and its bad
copies, the spare check and its bad copies, the map's bad cases, the leaf
check and its bad cases, the leaf's sinks and their bad case, the clock
wiring check and its bad case, the new paths and their bad case, the hops
and their bad case, the figure band and its bad case, the trunk and skew
reports, the outline check and its bad case, both proof steps and their
bad cases, the hand-off checks and their bad cases, the pin check and its
bad case, and the census with its three bad cases. Every step passed but
the two recorded misses of section 5.

The hand-off comparison read (``make handoff-check``), at 714 ps and at
666 ps::

    mode   check  corner    hand-off   sign-off     diff  result
    func   setup  SS_eol       56.78      56.29    +0.49  pass
    func   hold   FF           10.85      10.61    +0.24  pass
    shift  setup  SS_eol     5672.40    5671.91    +0.49  pass
    shift  hold   FF           10.85      10.85    -0.00  pass

    func   setup  SS_eol        8.78       8.29    +0.49  pass
    func   hold   FF           10.85      10.61    +0.24  pass

3. Continuous integration
=========================

CI (``.ci/run``) ran on a clean clone of ``2cfc349``, which adds only
documents and a comment of ``tools/views.mk`` to ``9ef32ef``, with an
empty home folder and its own empty build folder. It ended with ``33
passed, 0 failed`` in 2,863 s (48 minutes), beside the release run's two
sign-off runs and own checks on the same 15 cores; R26's CI took 17
minutes alone, and this one was not timed alone. Beside the steps of
releases 1.2 to 1.4 it ran the 1.5 sources' lock, design and bench
(``metal-function``), the metal-only stage through routing with the flow's
failure rules (``metal-route``), the base-layer check (``metal-base``),
both proof steps on the 1.5 sources and netlist (``metal-equiv``) and
sign-off's slack check of ``bfer_1g5_metal_eco`` (``metal-slack``).

4. Figures
==========

4.1 Both grades
---------------

The figures of the release at both grades are listed below, against
release 1.4 (R26). Slack, skew, slew, IR, power, cell count and area come
from the sign-off reports of the record runs, which the release run
matched, and the rest from the own checks named.

=============================== ==================== ====================
Figure                          1.4 GHz (714 ps)     1.5 GHz (666 ps)
=============================== ==================== ====================
Setup, func, SS_eol             +56.29 ps (1.4:      +8.29 ps (1.4:
                                +54.0)               +6.0)
Setup, shift, SS_eol            +5,672 ps            +5,672 ps
Hold, func and shift, FF        +10.61 ps, +10.85 ps +10.61 ps, +10.85 ps
                                (1.4: +10.75,        (1.4: +10.75,
                                +10.85)              +10.85)
Header rate, workload           700.28 M/s           750.75 M/s
Disposition latency             9 cycles             9 cycles
Power, workload                 133.18 mW (1.4:      142.61 mW (1.4:
                                133.17)              142.60)
Leakage                         5.248 mW             5.248 mW
Static drop, VDD and VSS        1.18%, 1.66%         1.26%, 1.78%
Port registers from the mean    33.20 ps (bar 35.7)  33.20 ps (bar 33.3)
Worst data slew, SS_eol         128.2 ps (1.4:       128.2 ps
                                126.7)
Clock slew at TT                41.1 ps (1.4: 38.6)  41.1 ps
Mutants, all and control        30 of 30, 18 of 20   30 of 30, 18 of 20
=============================== ==================== ====================

Hold at FF in functional mode is 0.14 ps under 1.4's, on the same path
from ``scan_in[5]`` to ``u_disposition.holding[0]``, inside the 0.5 ps
band. Power rose by 0.005 mW. The worst data slew rose by 1.5 ps, at
``eco_read_word_1/A1`` on the ``CTRL`` address decode ``_21796_``, which
the read-back of bit 2 (``spare_c062_nand2_0``) now also loads, and the
worst clock slew at TT by 2.5 ps, at the new register's clock pin on the
leaf that it joined. The setup at both grades is the miss of section 5.

4.2 Frozen layout, base layers and masks
----------------------------------------

Sign-off's frozen check compared the layout with the rebuilt 1.4 layout:
12 of 12 items passed, ``ports``, ``base_layers``, ``placement``,
``clock_tree`` (one change allowed, the new register's clock pin),
``pins``, ``pin_order``, ``outline``, the kept layers V7, M8, V8 and M9,
and the ``except`` list; 0 cells added, removed, resized and moved, and 39
nets routed again against the goal of 39.

The own base-layer check (``make metal-base-layers``) gave::

    base_layers: PASS components  223437 compared (149927 fill and decap), 0 moved, 0 resized, 0 reoriented, 0 missing, 0 added
    base_layers: PASS specialnets 2 nets compared, 178872 wires and vias, 0 differ, 0 missing, 0 added
    base_layers: PASS pins        1449 compared, 0 differ, 0 missing, 0 added
    base_layers: PASS cells       221 compared, 0 differ, 0 only in base, 0 only in layout, 0 of them refused
    base_layers: PASS layers      43 layers, 13 allowed differ, 0 kept differ

The layers that differ from the rebuilt 1.4 GDS, shape by shape, are the
masks changed: M1 to M7 and V1 to V6 (drawing layers; the pin and label
layers of M1, M2, M4 and M5 are equal). Shapes only in 1.4 and only in
1.5, by layer:

===== ========= ========= ===== ========= =========
Layer Only 1.4  Only 1.5  Layer Only 1.4  Only 1.5
===== ========= ========= ===== ========= =========
M1    44        59        V1    44        59
M2    184       245       V2    56        87
M3    185       291       V3    53        89
M4    143       337       V4    28        112
M5    79        341       V5    12        64
M6    28        159       V6    6         38
M7    9         57
===== ========= ========= ===== ========= =========

Every layer below M1, V7, M8, V8, M9 and the boundary, threshold and
marker layers are equal, as the plan kept them. Each of the seven bad
copies of the check failed (``make metal-base-layers-bad``).

4.3 Spares
----------

The spare check (``make metal-spare-check``) passed all 8 rules: 18 spares
used (flip-flop 1, inverter 3, NAND2 3, NOR2 1, AOI21 1, OAI21 1, buffer 2,
branch buffer 6), 47 pins of the used spares and 3 moved pins of existing
cells on their planned nets, 2,246 inputs of the 1,165 free spares on their
tie nets, every free output open, 21 existing nets with other wiring (plan
21) and 18 new nets. The free spares are flip-flop 90, inverter 179, NAND2
179, NOR2 181, AOI21 90, OAI21 90, XOR2 91, hold delay 91, buffer 89 and
branch buffer 85; 81 clusters are complete, and the ten used ones keep the
rest of their mix. The spare map (``make metal-spare-map``) writes the
``use`` column: ``free``, or the net that a used spare drives.

4.4 New paths and the branch
----------------------------

The new and rewired paths were timed on the routed netlist with its
extracted parasitics (``make metal-paths``), setup at ``SS_eol`` at both
periods and hold at FF in both modes. Slack in ps:

===================== =================== ====== ====== ====== ======
Entry                 Through or to       Setup  Setup  Hold   Hold
                                          666    714    func   shift
===================== =================== ====== ====== ====== ======
register data         ``PROTO_DROP`` D    250.4  298.4  35.0   35.0
read word bit 2       ``read_word[2]`` D  21.9   69.9   58.9   58.9
record punt           ``record[22]`` D    24.7   72.7   109.9  109.9
outcome punt          ``outcome[0]`` D    60.1   108.1  101.6  101.6
branch                AOI21 A1            24.7   72.7   226.1  226.1
punt of 1.3           c007 INV A          61.8   109.8  122.6  122.6
reason 5              AOI21 B             61.8   109.8  122.6  122.6
read-back             c036 NAND2 B        99.4   147.4  93.8   93.8
read word of 1.4      c036 INV A          21.9   69.9   58.9   58.9
request_data[2]       c055 buffer A       289.8  337.8  70.1   68.4
from the register     ``PROTO_DROP`` CLK  24.7   72.7   25.5   25.5
scan into register    ``PROTO_DROP`` SI   n/a    n/a    n/a    29.3
scan from register    ``bift_id[35]`` SI  n/a    n/a    n/a    25.5
===================== =================== ====== ====== ====== ======

Every entry meets the aims of +10 ps setup at 666 ps and +10 ps hold at FF
(46 entries, ``metal-paths: PASS``). The scan paths' setup in shift mode is
+9,850 ps and more. The worst new path, +21.9 ps at 666 ps, ends at
``read_word[2]`` from the AXI slave's ``outstanding`` register through
1.4's read-word logic and the two gates of c036; 1.4 had +78.4 ps there.
The worst data slew on the new nets is 68.7 ps, at the new register's QN.

The branch, timed on the record punt path at 666 ps (``SS_eol``):

===== ========================== ============ ======= ========= ========
Hop   Buffer to next input       Routed wire  Buffer  Wire      Slew in
                                              delay   delay
===== ========================== ============ ======= ========= ========
head  c062 INV to c062 branch    short        27.3    0.3       37.5
0     c062 to c055               32.0 um      24.9    3.1       19.3
1     c055 to c034               56.7 um      29.5    10.9      42.3
2     c034 to c022               56.9 um      29.6    10.5      41.5
3     c022 to c013               53.9 um      26.5    7.5       33.1
4     c013 to c005               59.7 um      24.8    4.2       21.7
5     c005 to c007 AOI21         45.0 um      n/a     6.5       29.9
===== ========================== ============ ======= ========= ========

From the head buffer's input to the AOI21 it takes 205.2 ps for 304 um of
wire; R27 estimated 213 ps and +34 ps at 666 ps, and the path gave
+24.7 ps, 9.3 ps less. The estimate took the register's clock to QN and
clock edge from ``MISS_DROP``; the new register's QN, with its heavier
load, took 99.6 ps against 90.3 ps, its clock edge on the loaded leaf came
2.6 ps later, and the AOI21's slower output edge cost 5.1 ps more in 1.4's
``load_slew19295``, while the branch itself was 7.8 ps faster than
estimated. The hops were measured as routed wire
from buffer output to next input (``make metal-hops``, limit 75 um).

4.5 Clock
---------

The own clock wiring check compared every clock net with the rebuilt 1.4
DEF::

    clock_wiring: ALLOWED clknet_leaf_129_core_clk (leaf) only in base 3 patches; only in eco 4 segments, 4 vias, 1 patches
    clock_wiring: PASS 3135 clock nets compared, 3134 equal, 1 allowed to differ

The leaf check on the 1.4 netlist passed for ``read_word[3]``: ``core_clk``,
eight buffers and no gate to the port, 26 registers and no port register
(``make metal-leaf``; its gated, ``axi_clk`` and port-register bad cases
failed). The leaf's other 26 sinks against 1.4 (``make
metal-leaf-sinks``):

====== ============= ============= ========== =================
Corner Sinks moved   Largest move  Aim        Result
====== ============= ============= ========== =================
SS_eol 26 of 26      2.20 ps       1 ps       miss
FF     10 of 26      1.23 ps       1 ps       miss
====== ============= ============= ========== =================

The port registers stand 33.20 ps from the mean at ``SS_eol``, inside
sign-off's bar at both grades (35.7 and 33.3 ps). The insertion delays of
the hand-off views against release 1.0 (``make handoff-insertion``; 13,392
registers and 39 macros of ``core_clk``):

======== ======== ============ ============= =============
Clock    Corner   Release 1.0  Release 1.5   Difference
======== ======== ============ ============= =============
core_clk SS_eol   279.0 ps     277.9 ps      -1.1 ps
axi_clk  SS_eol   283.3 ps     284.1 ps      +0.8 ps
core_clk FF       178.8 ps     177.0 ps      -1.8 ps
axi_clk  FF       185.2 ps     184.1 ps      -1.1 ps
======== ======== ============ ============= =============

4.6 Scan, census and proofs
---------------------------

The scan shift simulation of the metal-only netlist passed through every
chain: chain 1 is 894 long with polarity true (``spare_c062_sdfh_0`` at
position 566), chain 2 894 and true, chain 14 888 and true, chain 15 362
and true, the others 893 and inverted; 90 scan flip-flops, the free
spares, are on no chain.

The census (``make metal-hold-buffers``) gave 3,286 hold cells of
241.82 um2, as 1.4, with the spares apart: 18 used (2.10 um2) and 1,256
free with the ties (138.54 um2). SLVT is 18.7% of the cells (10,359 of
55,390; ``make metal-outline``).

The first proof step proved the 1.5 synthesis equal to the 1.5 patched RTL,
and the second the metal-only netlist equal to that synthesis::

    equivalence: 13793 registers paired, 0 by behaviour
    equivalence: 90 registers unpaired beyond the reference (1511 against 1421)
    equivalence: u_table_port.proto_drop$_DFFE_PP_ paired by name with spare_c062_sdfh_0
    equivalence: proved

The bad cases (``disp_valid`` inverted in the first step, a punt-select
input of ``spare_c007_aoi21_0`` put back on its tie net in the second)
ended not equivalent. Sign-off's equiv and rtl checks passed at both
grades.

5. Misses
=========

Two own targets are missed and stand in ``signoff/pending``, so ``make
signoff`` prints MISS for their steps; the release run stays under
``--release``.

``leaf-sinks``: the leaf's other sinks must move by at most 1 ps. Three
attempts (record R27, section 8): the leaf laid again from nothing gave
2.50 ps at ``SS_eol`` and 1.77 ps at FF; laid again on M6 and M7, 2.97 and
2.20 ps; kept with its 1.4 wiring and extended to the new pin (the stage
as released), 2.20 and 1.23 ps. The cause is the same in each: the new
clock pin and its wire load the leaf's BUFx4 driver, which delays every
sink of the leaf together. A larger driver would move a cell and is not a
metal-only change.

``figures``: setup must stay within 0.5 ps of 1.4's. It is +2.29 ps
above at both grades, toward more margin, on the port path from
``rep_ready[0]``; hold is 0.14 ps under, inside the band. The budgets of
the port paths count from the register that the constraints' procedure
takes at the mean clock arrival. More than a hundred registers lie within
0.1 ps of the mean, and with the leaf's sinks moved sign-off took
``g_walker[2].u_walker.table_word[6]``, whose late edge lies earlier than
that of the register it took on 1.4, so every input budget of ``core_clk``
moved by the difference (section 1 gives the same effect on the views). No
path became slower. Only the released attempt's setup figure was kept; the
earlier leaf attempts' sign-off figures were not recorded, so this miss
stands on one measured attempt and the cause above.

6. Not done and known weaknesses
================================

The four-state check sends no reason-5 header and writes no ``CTRL`` bit
above 0, so it does not cover the new bit. The spare check's scan rule
checks only the register that follows the used flip-flop, and the spare
map does not check the used spares' connections (the spare check does).
The count of existing nets whose wiring changes (21) is kept by hand in the
settings. The branch's coupling moves other clock pins slightly: hop 2 of
the branch adds 0.5 fF to ``clknet_leaf_2_core_clk``; the clock wiring
check sees no
change of its wiring, and sign-off's hold and skew figures include the
load. This was found in the trial runs by comparing clock nets'
parasitics; no figure of every clock net's change was kept. The views of
release 1.5 depend on sign-off's output of the same run. Mutants 94 and 103 still survive, the deck judged only its draws'
windows, and power, IR drop and macro slacks rest on the SRAMs'
typical-only models.
