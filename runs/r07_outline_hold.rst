.. ===========================================================================
.. r07_outline_hold.rst : frozen outline and hold correlation
.. ===========================================================================

====================================
R07 Frozen outline, hold correlation
====================================

1. Runs
=======

The flow to GDS was run three times on the RTL and netlist of R06: once with
the outline fixed by coordinates (commit ``30437d6``), once more with the
full extraction in the repair after routing, and once with the fast corner
from the kit set-up and a hold margin of 10 ps after routing (commit
``35b59b8``). The last layout was judged with ``signoff run --only
slack,electrical``. The hold ends were timed in OpenSTA sessions of one
corner each with ``scripts/hold_ends.tcl``, and in a session of both corners
that loads the layout as the router's repair does.

2. Outline
==========

Die and core now come from the coordinates of the frozen floorplan, die
(0, 0) to (434.979, 243.452) um and core (2.052, 2.160) to (432.972,
241.380) um. The first rebuild gave the same layout as R06, with the same
final slack in the flow's report (setup 13.0 ps, hold 7.5 ps). The
floorplan check compares both boxes with the frozen ones. On a placed DEF
whose die was made 1.08 um wider it failed with::

    FAIL  the die is (0.000 0.000 436.059 243.452), not the frozen (0.000 0.000 434.979 243.452)

3. Hold correlation
===================

R06's flow reported +7.5 ps of hold where sign-off measured +2.1 ps (func)
and +1.6 ps (shift) at FF. The 20 worst functional hold ends of that
sign-off run were timed on the same routed layout in four ways, as listed
below (ps). The flow's session holds both corners and the router's
extraction, as its repair and final report do. The one-corner sessions
read either the router's SPEF or one extracted by sign-off's extractor.

================================================ ======== ======= ========== ==========
End                                              Sign-off Flow's  One corner One corner
                                                          session router's   sign-off's
                                                                  extraction extraction
================================================ ======== ======= ========== ==========
``u_ingress.header_data[752]/D``                 2.09     7.63    4.19       1.85
``u_ingress.header_data[767]/D``                 2.45     7.47    4.03       2.20
``g_walker[3].u_walker.read_pending/SI``         4.63     10.42   6.85       4.39
``g_walker[5].u_walker.u_sram.u_macro/wd_in[2]`` 5.28     7.56    7.60       5.28
``u_ingress.header_data[765]/D``                 5.44     11.65   8.20       5.19
``u_ctx_lookup.g_macro[4]...u_macro/wd_in[3]``   5.67     8.98    9.04       5.67
``g_walker[2].u_walker.u_sram.u_macro/wd_in[17]``5.77     8.31    8.30       5.77
``u_ingress.header_data[759]/D``                 5.97     12.16   8.71       5.72
``u_ingress.header_data[764]/D``                 6.27     11.13   7.69       6.03
``u_ctx_lookup.g_macro[0]...u_macro/wd_in[3]``   6.67     9.16    9.22       6.67
``u_ingress.header_data[763]/D``                 6.96     11.64   8.23       6.72
``g_walker[4].u_walker.table_word[28]/SI``       7.19     7.56    7.55       7.18
``g_walker[5].u_walker.read_index[6]/SI``        7.46     12.77   9.21       7.21
``g_walker[5].u_walker.table_word[28]/SI``       7.84     7.83    7.82       7.84
``g_walker[2].u_walker.array[0][52]/SI``         7.90     8.02    8.03       7.90
``u_ingress.header_data[761]/D``                 7.95     13.07   9.65       7.70
``g_walker[1].u_walker.array[3][29]/SI``         8.01     8.64    8.64       8.01
``g_walker[2].u_walker.array[3][19]/SI``         8.03     8.54    8.55       8.03
``g_walker[1].u_walker.array[4][74]/SI``         8.07     7.73    7.73       8.07
``u_ctx_lookup.read_length[9]/SI``               8.08     8.57    8.57       8.08
================================================ ======== ======= ========== ==========

The gap has two causes, each found by changing one input at a time, and a
third candidate was ruled out.

* Session of both corners, up to 5.3 ps on port paths. The port budgets
  count from a reference register chosen as the one nearest the mean clock
  arrival. With both corners loaded it is chosen for both at once, and its
  arrival at FF was 175.5 ps against 170.2 ps when FF is alone. Register
  and macro ends are not affected (second and third columns agree on them).
* Extraction, up to 4.3 ps on long nets to macro pins and from the header
  inputs. The router's extraction reads 6.3% more wire capacitance in
  total (median 7.3% a net over 2 fF). Via resistance is not the cause: the
  router's extraction gave the same SPEF with the platform's cut
  resistances set on the technology. With sign-off's extractor, register
  and macro ends equal sign-off's to 0.01 ps, and port ends read 0.24 ps
  less.
* The repair after routing priced only the nets near the worst slack.
  Extracting every net gave the same reading on this layout (7.0 ps at
  the start of the repair), so this was not a cause here.

The libraries were not a cause in functional mode. In shift mode the
platform's clock gate arcs, which carry a condition on the enables, leave
every gated register untimed once ``scan_en`` is held at 1, and moved the
port budgets' reference by 2.4 ps. The flow's constraints leave ``scan_en``
free, so its repair was not affected, but the project's own timing was.
Neither the clock derate at FF nor the macros' derate differed between the
flow and sign-off: both read the same derate file.

4. Fixes
========

* The repair after routing extracts every net (``-exact``), so that no
  end is read from the quick estimate.
* The kit set-up blanks the condition on the clock gates' clock-to-output
  arcs, as sign-off does, and writes the FF corner for the flow.
* ``make flow-spef`` extracts the routed DEF with sign-off's extractor. Its
  SPEF equals the one that sign-off extracted, net by net, and it is the
  one that the hand-off views and the project's own final timing read.
* The remaining gap, from the session of both corners and the router's own
  extraction in the repair, came to at most 6.9 ps on the 1,881 ends under
  15 ps. The hold margin after routing is 10 ps, which leaves about 3 ps at
  sign-off for the ends where the gap is largest.

5. Figures
==========

Before is R06. After is the layout of commit ``35b59b8``, judged by
sign-off's slack check. The hold buffers were counted with ``make
flow-hold-buffers``, by the source or sink of the logic around each buffer.

=============================== ============ ============
Figure                          R06          R07
=============================== ============ ============
Setup, func, SS_eol             +9.0 ps      +9.0 ps
Hold, func, FF                  +2.1 ps      +11.4 ps
Hold, shift, FF                 +1.6 ps      +10.9 ps
Hold in the flow's report       +7.5 ps      +13.1 ps
Hold buffers                    6,602        7,976
  header inputs                 2,133        2,135
  other inputs                  374          383
  scan links                    786          1,731
  macro inputs                  2,463        2,607
  clock gate enables            0            0
  outputs                       0            7
  others                        846          1,113
Standard cells                  57,708       59,082
Router violations               0            0
=============================== ============ ============

The repair added 1,374 hold buffers and resized 483 cells. It overshoots the
margin, since it pads every end of its list at once: its own reading after
the repair was +13.1 ps.

6. What was not checked
=======================

Only the slack and electrical checks of sign-off ran on this layout; the
whole sign-off ran later. The gap was measured on one layout; a rebuild that
moves other ends may find a larger one. Shift-mode hold at TT is +21 ps and
was not a limit. The header ports still carry about 2,100 hold buffers, since
their minimum input delay of 0 ps counts from the mean clock arrival, and the
late clock derate of 8% puts the registers' own arrival later than that.
