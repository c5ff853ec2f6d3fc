.. ===========================================================================
.. r23_eco_plan.rst : plan of the MISS_DROP ECO on the 1.2 database
.. ===========================================================================

==========================================
R23 Plan of the MISS_DROP ECO on 1.2
==========================================

1. What was read
================

The patched RTL (``eco/rtl.patch`` on the released sources) was synthesized
by the release script into ``build/eco/synth/bfer.v`` and read against the
1.2 synthesis and the 1.2 routed netlist (``make synth eco-synth``, then the
fan-in cones of the changed registers). Synthesis of the whole patched RTL
gives 35,815 cells against 1.2's 35,601 and one register more
(``u_table_port.miss_drop$_DFFE_PP_``). The 214 other cells come from a
different mapping of unchanged logic, so the ECO copies only the change
into the 1.2 netlist, mapped in the style of the cells that 1.2 already
holds for ``CTRL.ENABLE``.

The change reaches three register inputs.

==================================== =====================================
Register input                       Change
==================================== =====================================
``u_table_port.miss_drop/D``         New register, next state as ENABLE's
                                     with ``request_data[1]``
``u_table_port.read_word[1]/D``      Or-ed with MISS_DROP where the address
                                     decode selects CTRL (the old next
                                     state is 0 there)
``u_disposition.record[22]/D`` and   The punt bit needs MISS_DROP at 0 or
``record_outcome[0]/D``              reason 5, which among 1.2's punts is
                                     the one with compared reason bit 1
                                     clear and bit 2 set
==================================== =====================================

No gate loses its load, so nothing is swept. The statistics increments read
``record_outcome`` and need no change.

2. Timing before the edit
=========================

Every path that the change touches was timed on the 1.2 layout with
sign-off's extractor at a core period of 666 ps (``scripts/eco_paths.tcl``,
SS_eol for setup, FF for hold, functional mode). The select goes where the
slack allows it: after the punt gate, whose output still has 163.5 ps.

=========================== ================================== ====== ======
Entry                       Pin                                Setup  Hold
                                                               ps     ps
=========================== ================================== ====== ======
Outcome into the record     ``record[22]/D``                   163.5  109.0
Outcome register            ``record_outcome[0]/D``            192.6  100.7
Punt gate output            ``_44759_/Y`` (AND3)               163.5  100.7
Read-back register          ``read_word[1]/D``                 109.0  39.8
CTRL address decode         ``_42684_/Y``                      214.6  15.7
ENABLE's next state         ``enable/D``                       203.9  26.2
Statistics, from the        from ``record_outcome[0]``         106.1  42.3
outcome registers           from ``record_outcome[1]``         108.8  34.3
=========================== ================================== ====== ======

3. Cells, sites and nets
========================

The edit (``flow/eco_edit.tcl``) finds every existing object by query: the
registers by name, ENABLE's next-state gate behind its hold buffer and
inverter, the address decode as the product paired with ENABLE's output in
the read-back gate, and the punt gate as the first gate behind both outcome
registers' inputs with no net inversion. Each new cell takes the run of fill
cells nearest to the existing cell that it copies or extends. The table
gives the result of the plan's last trial run of the edit.

=============================== ======================= ===================
Cell                            Master                  Site (um), beside
=============================== ======================= ===================
``u_table_port.miss_drop``      SDFHx1_ASAP7_75t_L      67.554 184.950,
                                                        read_word[0]
``eco_miss_drop_next``          OA33x2_ASAP7_75t_L      85.644 223.560,
                                                        ENABLE's gate
``eco_miss_drop_next_inv``      INVx1_ASAP7_75t_L       86.022 224.370
``eco_miss_drop_hold``          HB2xp67_ASAP7_75t_L     85.320 224.370
``eco_request_data_1_buffer``   BUFx2_ASAP7_75t_L       98.712 159.300,
                                                        request_data[1]
``eco_miss_drop_true``          INVx1_ASAP7_75t_L       68.040 184.680
``eco_read_word_1``             AO21x1_ASAP7_75t_L      62.694 194.130,
                                                        read_word[1]
``eco_outcome_punt``            OA21x2_ASAP7_75t_SL     183.276 6.480,
                                                        punt gate
``eco_outcome_proto``           AND2x2_ASAP7_75t_SL     beside the punt gate
``eco_miss_drop_buffer_0`` to   BUFx6f_ASAP7_75t_SL     every 75 um or less
``_3``                                                  to the punt gate
=============================== ======================= ===================

The punt gate lies 294 um from the new register. On placement estimates
four SLVT buffers give the branch 59 ps of setup slack at 666 ps, where
plain BUFx3 at 90 um gave 10 ps. The layout flow's repair was not used for
them, because in an ECO session it legalizes by moving thousands of
neighbours and replaces fill.

Clock leaf and scan. The work order suggested CTRL.ENABLE's leaf, but
``scripts/eco_leaf.tcl`` shows that ``clknet_leaf_113_core_clk`` also clocks
four header input registers (``u_ingress.header_meta[31]``, ``[32]``,
``[36]``, ``[63]``), which are port registers. MISS_DROP therefore takes
the leaf of CTRL's read-back register ``read_word[0]``,
``clknet_leaf_129_core_clk`` (25 registers, none of them port registers),
and goes into chain 2 between ``read_word[0]`` (position 287) and
``done_data[18]``, which is on the same leaf. Chain 2 grows from 893 to
894 elements; every other chain keeps its length.

Expected counts, the basis of the ECO configurations' own goals (twice
each):

================================ ======== ===================================
Count                            Planned  Content
================================ ======== ===================================
Logic cells added                13       the register, 8 gates, 4 buffers
Fill cells removed               20       under the new cells
Fill cells added                 34       in the rows of the new cells
Cells added, fill included       47       goal: at most 94
Cells removed                    20       goal: at most 40
Cells moved or resized           0        goal: 0 moved
Nets routed again                30       25 whose pins change, 5 others
                                          whose lower wires cross new cells
================================ ======== ===================================

4. Routing and clock wires
==========================

The routing stage (``flow/eco_route.tcl``) runs in a session of its own on
the edited database: every net that the ECO does not change is turned into
special wiring with exactly its shapes, so the router lays only the changed
nets and cannot move clock trunks or neighbours. Nets whose wires in M1 to
M2 cross a new cell are released and routed again, since they block the
pins (in a trial without that step, three shorts at the new register's pins
stayed). ``scripts/eco_splice.py`` then copies only the routed nets' wiring
and the new vias into the DEF of the edited database. ``make
eco-clock-wiring`` compares every clock net with 1.2's DEF and allows only
the new register's leaf to differ.

5. Proof route
==============

The equivalence checker's hints fit only the netlist of their own synthesis, and the ECO
netlist was laid out from 1.2's synthesis, so the proof goes in two steps,
each with a wall of 300 s:

1. ``make eco-equivalence-synth``: the patched synthesis against the patched
   RTL, with its own hints (proved in 12.5 s; with ``disp_valid`` inverted,
   refuted).
2. ``make eco-equivalence-layout``: a layout netlist against the patched
   synthesis, register by register with no hints (``--reference netlist``).
   On 1.2's routed netlist against 1.2's synthesis it proved in 4.6 s, with
   an inverted output it was refuted, and 1.2's routed netlist against the
   patched synthesis ended with no answer (the new register unmatched),
   which the target counts as a failure.

Sign-off's own equiv (against ``files.synth``, the patched synthesis) and
rtl (against the patched RTL) checks run on the ECO configurations too.

6. Notes
========

The plan's counts were fixed after trial runs of the edit and routing
stages, which were written and debugged against it. They were not known
before the first edit ran.

A first version of the punt select kept punt where MISS_DROP was 1 and
compared reason bit 0 was set. On reachable states that is the same
function, but sign-off's equiv check compares next states from every
matching state, and with a compared reason of 7 (which the route compare
never registers) the patched RTL drops. Its two registers
(``record[22]``, ``record_outcome[0]``) failed equiv, and the select was
rewritten on bits 1 and 2, with one AND gate more.
