.. ===========================================================================
.. r12_hold_causes.rst : causes of the hold cells of release 1.0
.. ===========================================================================

============================
R12 Causes of the hold cells
============================

1. Runs
=======

The release 1.0 layout was rebuilt from commit ``25941db`` (DEF digest
``fe6add25``, the same setup +17.79 ps and hold +10.33 ps as R11) and read
in three ways. ``make flow-hold-buffers`` ran the new census
(``scripts/hold_cells.tcl``), which counts every cell of the routed DEF that
is not in the synthesized netlist and sorts it by kind, cause and master.
The worst hold paths of each cause were timed at FF in one-corner sessions
of both modes, with sign-off's extraction, on the routed netlist and on a
copy from which the 8,080 ``hold<N>`` buffers were taken out
(``scripts/hold_strip.py``, joined nets with a lumped wire estimate). Each
path was timed again without derates, so that the derate's share is
measured. The stage logs of the flow gave what each repair inserted.

2. Census
=========

The census counts as hold cells the repair's ``hold<N>`` buffers, every
delay cell (HB1xp67 to HB4xp67) under any name, every cell on the clock side
that the tree builder did not place, and every added buffer of unknown
purpose. It was seen to fail on a bad input (``make
flow-hold-buffers-bad``)::

    hold_cells: FAIL no cell added for hold was found in .../6_final.def

The hold cells of release 1.0 are listed below by cause.

============== ====== ======== =========================================
Cause          Cells  Area um2 Masters
============== ====== ======== =========================================
header inputs  3,124  256.26   2,146 BUFx2, 978 BUFx4
other inputs     343   27.76   240 buffers, 103 delay cells
scan links     1,649  109.83   616 buffers, 1,033 delay cells
macro inputs   2,143  175.34   1,777 buffers, 366 delay cells
outputs            2    0.15   BUFx2
others           880   63.18   653 buffers, 227 delay cells
clock side         1    0.10   the AXI root delay buffer
total          8,142  632.61   13.7% of 59,235 cells, 6.6% of 9,558.62 um2
============== ====== ======== =========================================

The old census counted 8,080 cells, the ``hold<N>`` names alone. The 62
added here are 61 delay cells that the repair after routing made of port
and repair buffers, and the AXI clock's delay buffer.

3. What sets each class's need
==============================

The worst ends without the hold buffers are listed below at FF in the
functional mode (ps). Launch is the early clock arrival at the launching
register, or at the port budgets' reference register, and capture is the
late arrival at the end. Shift mode gave the same ends within 0.5 ps.

============== ========================================= ====== ====== ======= ==== ====== ==== =====
Cause          Worst end                                 Slack  Launch Capture CRPR Derate Lib  Data
============== ========================================= ====== ====== ======= ==== ====== ==== =====
header inputs  ``hdr_data[462]`` to its register         -30.9  164.1  200.6   0    21.7   6.8  20.4
other inputs   ``scan_in[1]`` to a route lookup SI       -46.8  164.1  197.0   0    21.4   6.8  0.9
scan links     walker 1 ``out_descriptor[32]`` to SI     -17.4  158.1  199.6   6.6  15.9   4.8  30.3
macro inputs   walker 1 ``table_word[9]`` to its SRAM    -19.5  161.4  176.7   6.6  14.8   50.0 47.2
others         walker 1 ``node[17]`` to a descriptor     -0.9   168.9  198.8   6.6  16.5   4.8  35.3
============== ========================================= ====== ====== ======= ==== ====== ==== =====

* Header and other inputs. The budget, not the tree, sets the need. The
  0 ps minimum input delay counts from the early edge of the reference
  register (``u_ctx_lookup.hash_handle[1]``, 164.1 ps), and no
  reconvergence credit is given between that external arrival and the
  capture register, so about 22 ps of derate and 8 ps of the tree's own
  early-late spread count in full. The header registers sit on the west
  edge, 276 um from the clock pin, and their late edge at 192 to 201 ps is
  only 4.4 ps after the tree's middle.
* Scan links. All short links join flops on two leaves of the tree. The
  11,884 links within one leaf have at least +12.7 ps with no buffer. Of the
  1,852 links between leaves, 595 were under the 10 ps margin.
* Macro inputs. The SRAM model's flat 50 ps hold time. The macro clock,
  behind its clock gate and one buffer, arrives 1.5 to 8.3 ps before the
  launching register without derates, so it is not late.
* Others. Two ends were short, by under 1 ps. These cells come from the
  margin and from the overshoot below.
* Gate enables, outputs and the paths between the clocks need nothing.

The repair itself was the largest cause. The ends that needed padding
finished at a mean of +34.9 ps (register data), +21.4 ps (scan) and
+21.9 ps (SRAM inputs) against a 10 ps aim, and 2,016 ends that met 10 ps
without a buffer were raised by over 5 ps. The stage logs show where::

    after the tree     Found 1555 endpoints with hold violations.  Inserted 4723 hold buffers.
    on global routes   Found 116 endpoints with hold violations.   Inserted 2115 hold buffers.
    after routing      Found 62 endpoints with hold violations.    Inserted 1243 hold buffers.

The 2,115 buffers on global routes mended 116 ends whose worst was 3.8 ps
short of the 4 ps margin.

4. The work order's readings, tested
====================================

* Deep trees: confirmed. Typical core_clk registers have 8 buffers from
  the pin (89%), the AXI registers 10 with the delay buffer. The derate's
  share is 13 to 17 ps where launch and capture share two or three levels,
  and 21 to 22 ps at the ports. The 209.0 ps late arrival is the latest
  register of the whole tree, not a header register.
* Delay cells barred: not so. The repair after the tree and on global
  routes kept the don't-use list and padded with BUFx2 and BUFx4. The repair
  after routing did not, and inserted or resized 1,729 delay cells.
* Macro hold time 50 ps: confirmed, with the clock after the clock gate and
  the tree builder's buffer. The clock is not late.
* Hold buffers on setup-critical paths: not confirmed. The least setup
  slack through any hold buffer is +30.7 ps at SS_eol, and the worst setup
  path (+17.79 ps) has none.
* Scan links against the leaves: confirmed, as above.

5. Fixes called for
===================

The table gives the fix that each class calls for.

============== ==============================================================
Cause          Fix
============== ==============================================================
every class    Pad only the ends that miss the margin, up to the margin, with
               the kit's delay cells, which give 1.5 to 2.3 times a buffer's
               delay for their area at FF.
header inputs  Clock the header registers earlier than the reference
               register, or accept the budget's need of about 31 ps.
other inputs   As header inputs; the scan inputs have almost no wire.
scan links     Fewer links between leaves, or leaves ordered by arrival.
macro inputs   Clock the macros earlier, which the read paths would welcome
               and the gate enables and input setup of the counter macros
               would not.
others         Nothing beyond the margin.
============== ==============================================================

Record R13 tries these fixes.

6. What was not checked
=======================

The joined nets of the copy without buffers carry estimated wire load and
no resistance. Hold was read at FF, and setup through the hold buffers at
SS_eol in functional mode only. Every path through an SRAM rests on its
typical-only model.
