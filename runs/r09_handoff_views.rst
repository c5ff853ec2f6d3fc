.. ===========================================================================
.. r09_handoff_views.rst : stand-alone hand-off views
.. ===========================================================================

==============================
R09 Stand-alone hand-off views
==============================

1. Cause
========

Up to R08, ``make views`` shipped the project's own constraints, which
source the kit set-up's derate file and the sign-off command's helper for
the port budgets. A chip team could not read them without this repository
and that command. The views were also never timed on their own, so nothing
showed that they gave sign-off's slack.

2. Change
=========

Commits ``cec3861`` to ``a161c6c`` write one SDC per mode
(func, shift) from the timer after the clock tree, on the routed layout with
the parasitics of sign-off's extractor. Each file states the clocks,
uncertainty, derates, slew limits, drivers, loads, case analysis of
``scan_en`` and 2,890 port delays as plain numbers, and sources nothing.
Every port delay counts from one reference register of its clock.

The views were then timed in fresh OpenSTA sessions of one corner each,
which read only the hand-off netlist, the hand-off SPEF, the kit corner's
Liberty from the set-up script, the SRAM Liberty and one of the SDCs. A
small top (``tests/cases/bfer_top.v``) that instantiates ``bfer`` read the
LEF abstract and each block Liberty model in OpenROAD.

All figures below come from the layout of commit ``a161c6c`` (the grid of
R08, unchanged), built with ``make flow-final``, ``make views`` and ``make
handoff-check``, against ``signoff run --only slack,electrical`` on the
same layout. The release run repeats them on its own build.

3. Reference register
=====================

The first SDCs chose the reference register in one session with both
corners loaded. Shift-mode setup at ``SS_eol`` then read 5,669.24 ps
against sign-off's 5,666.47 ps, 2.77 ps apart, and the comparison failed.
The worst shift path starts at ``hdr_data[366]``, so its slack moves with
the reference register's arrival, and a session of both corners mixes the
corners' clock latencies (record R07). The reference is now chosen from
arrivals timed one corner a session (``scripts/register_arrivals.tcl``): the
register whose largest distance from its clock's mean over both corners is
least. That is ``g_walker[0].u_walker.array[9][66]`` for ``core_clk``
(0.01 ps from the mean) and ``u_axi_slave.request_address[2]`` for
``axi_clk`` (0.77 ps).

4. Views against sign-off
=========================

The worst slack of the stand-alone sessions against sign-off's is listed
below (ps). The check fails where the two differ by more than 2 ps.

===== ===== ====== ========= ========= ====== =====
Mode  Check Corner Views     Sign-off  Diff   Check
===== ===== ====== ========= ========= ====== =====
func  setup SS_eol 17.79     17.79     +0.00  pass
func  hold  FF     10.33     10.33     +0.00  pass
shift setup SS_eol 5,667.18  5,666.47  +0.71  pass
shift hold  FF     10.33     10.33     +0.00  pass
===== ===== ====== ========= ========= ====== =====

Both sessions end on the same paths: setup at the SRAM read of
``u_route_lookup.g_macro[1]`` into ``compare_first[3]``, hold at
``wd_in[87]`` of that macro, and shift setup at ``hdr_data[366]``. With the
core clock's 8 ps hold uncertainty removed from the func SDC (``make
handoff-bad-timing``), func hold at FF read 12.69 ps, at an ``axi_clk``
scan input, and the check failed::

    func   hold   FF           12.69      10.33    +2.36  FAIL (over 2 ps)

5. Abstract and models in a top
===============================

The top check passed all 49 items at each corner. The pins lie on their
planned edges and layers (834 on the west edge and 458 on the east edge on
M4, 118 on the north edge and 37 on the south edge on M5), every port has a
LEF pin, the obstructions cover the whole outline on M1 to M7 (and on M8 and
M9, which carry the grid), and VDD and VSS have 40 shapes each on M9. Every
interface meets its port budget through the Liberty models at both corners.
The least slack through the models at each corner is listed below (ps).

========= ========= ============ ============ ============ ============
Interface Direction Setup SS_eol Hold SS_eol  Setup FF     Hold FF
========= ========= ============ ============ ============ ============
header    input     97.2         55.8         253.9        19.9
header    output    186.8        182.3        291.0        97.0
east      input     28.2         46.9         150.9        18.6
east      output    115.4        96.5         219.0        45.5
AXI       input     337.3        48.4         470.8        16.8
AXI       output    478.4        88.2         553.9        40.3
test      input     78.6         41.2         205.2        17.5
test      output    119.4        82.4         221.0        38.7
========= ========= ============ ============ ============ ============

The models differ from the flat netlist in two ways. Output setup reads 5.4
to 6.7 ps more optimistic at ``SS_eol`` (3.0 to 3.8 ps at FF), because the
model's clock-to-output arcs take the top's data derate alone and miss the
extra 3% that the block's clock buffers carry. Input checks read up to
12.9 ps more pessimistic at ``SS_eol`` (7.3 ps at FF), mostly on hold at
the header inputs. The check fails where a model reads more than 10 ps more
optimistic than the flat netlist. With the M3 obstruction taken out of the
abstract (``make handoff-bad-top``), the check failed::

    top_check: FAIL obstruction/M3                     0.0 % of the outline blocked

6. Clock insertion delay
========================

``make handoff-insertion`` times the rising edge at every clock pin of the
views with the func SDC, one corner a session. The figures are listed below
(ps, from the clock port).

====== ======== ================ ===================== ===================== ======
Corner Clock    Sinks            Early min, mean, max  Late min, mean, max   Middle
====== ======== ================ ===================== ===================== ======
SS_eol core_clk 13,390 registers 238.1  253.8  269.6   286.6  304.2  322.3   279.0
SS_eol core_clk 39 macros        234.2  245.0  259.5   275.9  287.9  304.9   266.4
SS_eol axi_clk  362 registers    251.4  260.2  264.4   299.4  306.4  312.8   283.3
FF     core_clk 13,390 registers 152.3  163.9  175.7   177.7  193.8  209.0   178.8
FF     core_clk 39 macros        147.8  155.9  163.8   172.0  181.6  191.9   168.8
FF     axi_clk  362 registers    161.4  170.7  175.2   190.2  199.7  204.4   185.2
====== ======== ================ ===================== ===================== ======

7. What was not checked
=======================

The SRAM views are typical only, so every figure through a macro is an
estimate at ``SS_eol`` and FF. The top check reads the abstract and models
in one top with one instance, not four, and without the chip's own clock
tree. The GDS view was not merged into a chip or checked by the deck beyond
the block's own sign-off. TT was not timed from the views.
