.. ===========================================================================
.. r27_metal_plan.rst : plan of the metal-only change CTRL.PROTO_DROP
.. ===========================================================================

==============================================
R27 Plan of CTRL.PROTO_DROP on the 1.4 spares
==============================================

1. What was read
================

The plan was made from the routed layout of release 1.4 (spare database,
DEF digest 0879fbe4, record R26): its netlist, its DEF and the spare map,
and from the 1.5 RTL patch (``eco/proto_drop_rtl.patch``) read against the
RTL of release 1.3 as patched. The plan itself is ``flow/metal_plan.tsv``:
one row for every pin that the change connects, naming the spare instance,
the pin, the existing pin whose net it joins (read from the 1.4 layout
before any change) or the new net, and the purpose. The edit stage applies
exactly these rows and nothing else.

This record was written up after the trial runs of the stage, from the plan
file, the scripts named below run on the rebuilt 1.4 database, and the logs
of those runs. The plan's connections did not change after the first edit
run; the counts of section 7 were fixed after it, as section 8 says. The
figures of the routed layout are in record R28.

2. Logic to build
=================

The 1.5 RTL patch adds a register ``proto_drop`` beside ``miss_drop`` in the
table port, written from ``request_data[2]`` when ``CTRL`` is written and
cleared by the core reset; its read-back in bit 2 of the read word at
``CTRL``'s address; and a term in the disposition's punt select, so that a
header whose first failing check is reason 5 is dropped and not punted
while the bit is 1.

The cones were found by query in the 1.4 routed netlist with
``scripts/metal_cones.py`` (depth 4 to 8), from the D pins of
``u_table_port.read_word[2]``, ``u_disposition.record[22]``,
``u_disposition.record_outcome[0]`` and ``u_table_port.miss_drop`` (whose
next state has the same enable as the new register). The pins that the
change reads or moves are given below.

============================== ============================================
Existing pin (1.4 netlist)     What it carries
============================== ============================================
``word_control/QN`` (_04102_)  registered ``CTRL`` write, inverted; it also
                               feeds 1.3's ``MISS_DROP`` next state
``rebuffer17276/Y`` (net17276) no accepted write or the reset term of that
                               next state
``_51993_/Y`` (_31520_)        OAI21 of the two above with the core reset,
                               1.3's write-or-reset term
``_43007_/Y`` (_22120_)        ``request_data[2]``
``_42684_/Y`` (_21796_)        AND4 decode of ``CTRL``'s read address
``rebuffer17754/Y`` (net17754) bit 2 of the read word of 1.4, into
                               ``read_word[2]/D``
``eco_outcome_punt/Y``         1.3's punt select (OA21), into
(_23961_)                      ``record[22]`` and ``record_outcome[0]``
                               through the rebuffer chain
``eco_outcome_proto/Y``        reason 5 is the first failing check (AND2 of
(eco_net_outcome_proto)        1.3's outcome logic)
============================== ============================================

The change as gates of the spare mix, each named by its spare instance, is
given below. Everything but the register and the branch is LVT, as the
clusters hold it.

============================ ============================================
Spare instance               Function
============================ ============================================
``spare_c080_nor2_0``        write = NOR2(``word_control/QN``,
                             ``rebuffer17276/Y``)
``spare_c055_buffer_0``      ``request_data[2]`` buffered toward c080
``spare_c080_nand2_0``       load_n = NAND2(write, ``request_data[2]``)
``spare_c062_oai21_0``       next = OAI21(``proto_drop_n``, write-or-reset
                             ``_51993_/Y``, load_n): hold while neither,
                             load on a write, 0 on the reset
``spare_c062_sdfh_0``        the register ``PROTO_DROP``; output QN
``spare_c062_inv_0``         ``proto_drop`` = INV(QN)
``spare_c062_nand2_0``       read-back = NAND2(``CTRL`` decode, proto_drop)
``spare_c051_buffer_0``      read-back buffered toward c036
``spare_c036_inv_0``         INV of 1.4's bit 2 of the read word
``spare_c036_nand2_0``       new bit 2 = NAND2 of the two, into
                             ``read_word[2]/D``
``spare_c062_branch_0`` to   branch of ``proto_drop`` to the punt select,
``spare_c005_branch_0``      six SLVT BUFx6f (section 4)
``spare_c007_inv_0``         INV of 1.3's punt select, moved onto a new net
``spare_c007_aoi21_0``       punt = AOI21(branch, reason 5, punt of 1.3
                             inverted), onto 1.3's punt net _23961_
============================ ============================================

The punt of 1.5 is the punt of 1.3 and not (``PROTO_DROP`` and reason 5).
The disposition makes a drop of every header that is neither punted nor
replicated, and ``STAT_DROP`` and ``STAT_PUNT`` follow the outcome, so no
counter logic changes.

3. Placement of the register
============================

The register can stand near the configuration logic of the table port
(``word_control`` at 82.8, 224.1 um, ``read_word[2]`` at 62 to 63,
181 to 188 um) or near the punt select (183.3, 6.5 um). Near the punt select
the write enable and ``request_data[2]`` would each need a branch of about
250 um to reach it and the read-back another of the same length back, three
branches in place of one; near the table port only the register's value
travels, on one branch, and every path from ``axi_clk`` stays short. The
register was therefore put in cluster c062, whose flip-flop
``spare_c062_sdfh_0`` (68.4, 193.3 um) lies about 10 um from
``read_word[3]``, with its next state and read-back in c062, c080 (77.4,
220.3 um, beside ``word_control``), c055, c051 and c036.

4. The branch
=============

The branch runs from ``spare_c062_inv_0`` to the AOI21 in c007 beside the
punt select through the branch buffers of six clusters, each nearer the end
than the last. The hop lengths below are the Manhattan distances between
the buffer cells of the spare map that the plan used; R28 gives them as
routed wire, measured from one buffer's output to the next buffer's input
(``make metal-hops``).

===== ============================== =========== ==========
Hop   From, to                       Plan (um)   Limit (um)
===== ============================== =========== ==========
0     c062 (75.2, 193.1) to c055     32.4        75
1     c055 (96.8, 182.3) to c034     56.5        75
2     c034 (100.9, 129.9) to c022    54.6        75
3     c022 (96.8, 79.4) to c013      53.6        75
4     c013 (102.1, 31.1) to c005     59.8        75
5     c005 (143.0, 12.2) to c007     45.4        75
===== ============================== =========== ==========

Estimated slack at 666 ps. The 1.4 branch of ``MISS_DROP`` (four BUFx6f,
294 um) was timed on the rebuilt 1.4 database at ``SS_eol`` with the
extracted parasitics: 120.0 ps of setup slack to ``record[22]``, 157.5 ps
from its register's QN to the punt gate, each buffer 25 to 32 ps and each
wire of about 74 um 9 to 12 ps (about 0.15 ps/um). The new path starts on
the same leaf and ends on the same rebuffer chain. Six buffers at 28 ps and
302 um of wire at 0.15 ps/um give 213 ps, and the inverter of QN about
30 ps, 243 ps in all where 1.3 spent 157.5 ps: about 86 ps more, so the
branch was expected at about +34 ps at 666 ps, above the +10 ps aim. The
edit stage also prints a placement estimate; it gave -53.8 ps, but it
estimates the clock nets from placement too, with 114 ps of skew between
the two registers that the routed tree does not have, and was not used.
The routed figure is in R28.

Hold. Every new hold path starts and ends on ``core_clk`` leaves: the
register's D, its SI and the SI of the next element lie on the same leaf,
so their skew is a few ps. At FF a flip-flop's clock to QN alone is several
times the 8 ps of hold uncertainty, so no path was expected under +10 ps and
no hold delay cell was planned; R28 gives the routed figures.

5. Clock and scan
=================

The register's CLK joins ``clknet_leaf_129_core_clk``, the leaf of
``u_table_port.read_word[3]``, which also clocks ``MISS_DROP``. The leaf
check of release 1.3 was run on the 1.4 netlist for ``read_word[3]``
(``make metal-leaf``): the leaf carries ``core_clk``, passes eight buffers
and no clock gate from the port (``core_clk_delay19336``,
``clkbuf_0_core_clk`` to ``clkbuf_leaf_129_core_clk``), and clocks 26
registers, none a port register. The leaf keeps its 1.4 wiring, which the
router extends to the new pin; every other clock net keeps its wiring.

On the leaf, ``read_word[3]`` drives the SI of ``bift_id[35]`` in chain 1
(net net19417). The register goes between them: its SI on net19417, its QN
to the SI of ``bift_id[35]``, and its SE on their scan enable
``scan_en_0_973_net``. Chain 1 grows from 893 to 894 elements, the new
element at position 566, and turns from inverted to true.

6. Masks
========

The integration guide (section 11.4) allows signal wiring on M1 to M7 and
the vias V1 to V6. The change needs M1 and M2 where tie wires are cut and
pins reached, and M2 to M7 for the new nets; the branch's hops route on
M4 to M7. The plan lets M1 to M7 and V1 to V6 differ and keeps every layer
below M1, V7, M8, V8 and M9, the rails and straps, the supply pins on M9 and
the signal pins on M4 and M5 as in 1.4. Sign-off's frozen ``layers`` holds
the kept layers V7, M8, V8 and M9; the own base-layer check compares every
layer of the GDS.

7. Counts
=========

============================================ ======== ===================
Count                                        Planned  Goal
============================================ ======== ===================
Spares used                                  18
  flip-flop                                  1
  inverter                                   3
  NAND2                                      3
  NOR2                                       1
  OAI21                                      1
  AOI21                                      1
  buffer                                     2
  branch buffer                              6
  hold delay, XOR2                           0
Tie pins cut from tie nets                   29
New nets                                     18
Existing nets whose wiring changes           21
  tie nets of the used clusters              10
  the leaf ``clknet_leaf_129_core_clk``      1
  scan link net19417, scan enable            2
  ``scan_en_0_973_net``
  nets whose loads move or that gain loads   8
  (_04102_, _21796_, _22120_, _23961_,
  _31520_, eco_net_outcome_proto, net17276,
  net17754)
Nets routed again                            39       ``nets_rerouted`` at
                                                      most 39
Cells added, removed, moved, resized         0        0 each
============================================ ======== ===================

The 29 tie pins are the inputs of the 18 used spares (the flip-flop's D,
CLK, SE and SI among them), each of which stood on its cluster's tie net in
1.4. No fill, decap or tie cell is added or removed.

8. Differences found by the trial runs
======================================

The counts of section 7 are those that sign-off's goal and the spare
check hold (``nets_rerouted`` at most 39, and the spare check's list of 21
existing nets); the edit stage's first complete run printed 39 changed
nets, 18 of them new, and 0 cells added, removed, moved or resized. Earlier
drafts of the counts were not kept, so this record does not say how they
differed.

The routing of the leaf took three attempts, each measured with ``make
metal-leaf-sinks`` against the 1 ps aim on the leaf's other sinks:

=========================================== ========== ========
Attempt                                     ``SS_eol`` FF
=========================================== ========== ========
Leaf laid again from nothing                2.50 ps    1.77 ps
Leaf laid again on M6 and M7                2.97 ps    2.20 ps
Leaf kept with its 1.4 wiring, extended to  2.20 ps    1.23 ps
the new pin (the stage as committed)
=========================================== ========== ========

The cause is the same in all three: the new pin and its wire load the
leaf's BUFx4 driver, which moves every sink of the leaf together. The miss
stands in ``signoff/pending`` and in R28. A hold delay cell on D was not
used: the routed hold at D is +35.0 ps at FF.
