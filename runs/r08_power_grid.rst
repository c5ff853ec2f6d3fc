.. ===========================================================================
.. r08_power_grid.rst : M7 straps in place of M6-to-M8 stacks
.. ===========================================================================

=======================================
R08 Power grid joined through M7 straps
=======================================

1. Cause
========

Up to R07 the M8 straps lay over M6 straps of their own net and were joined
to them by single-cut via stacks on a 128 nm pitch along each strap. Because
M7 runs only vertically, each stack closed the M7 track it stood on, so every
second M7 track in each strap row was cut into short pieces. The router then
took fewer long vertical routes on M7, the worst setup path ran mostly on M5
and M6, and the GDS carried about 600,000 single cuts between M6 and M8.

2. Change
=========

Commit ``dd90555`` adds M7 straps of 0.16 um, one a net every 10.8 um, each
over an M5 strap of its net. Each M7 strap joins the M6 and M8 straps of its
net where they cross, with a cut pitch of 80 nm in both connections. The
M8 and M9 straps and the supply pins on M9 are unchanged.

3. Runs
=======

Both layouts were built from the same netlist with the same tool versions.
Before is the layout of commit ``9b81012`` (the stack grid of R07); after is
the layout of commit ``dd90555``. On each, ``signoff run --only
grid,ir,routing,slack,electrical`` was run, and on the new layout also the
deck (``drc``). The old grid's deck result is that of the whole sign-off of
R06, which had the same grid. Global route figures come from the router's
global route log, and the routed length by layer of the worst paths from
``scripts/path_layers.py`` on sign-off's path reports.

The whole sign-off had not run on the new grid at that point. The release
run is its first whole sign-off.

4. Figures
==========

The figures of the two layouts are listed below. Slack and IR drop come
from sign-off's checks, the rest from the router's logs and the GDS.

=================================== =================== ===================
Figure                              Stack grid          Strap grid
=================================== =================== ===================
Setup, func, SS_eol                 +9.0 ps             +17.8 ps
Hold, func, FF                      +11.36 ps           +10.33 ps
Hold, shift, FF                     +10.87 ps           +10.33 ps
Setup in the flow's final report    +13.1 ps            +26.4 ps
Hold in the flow's final report     +13.1 ps            +12.0 ps
Global route, first overflow        49,102 tracks       42,346 tracks
Global route, final overflow        16 edges            2 edges
M7 global route capacity            1,660,414           1,840,689
M7 global route usage               4.56 %              8.27 %
Global route wire length            822,920 um          802,379 um
Global route vias                   496,167             481,392
Routed signal wire length           696,392 um          684,649 um
Routed M7 wire length               43,486 um           66,006 um
Signal vias                         601,304             573,360
M6-to-M8 cuts                       605,880             93,360
GDS size                            138,140,668 bytes   93,021,790 bytes
Static drop, VDD                    1.49 % (10.4 mV)    1.66 % (11.6 mV)
Static drop, VSS                    1.81 % (12.7 mV)    1.56 % (10.9 mV)
Deck                                pass (R06)          pass
=================================== =================== ===================

The stack grid's M6-to-M8 cuts were 302,940 each of VIA67 and VIA78. The
strap grid joins the layers with 5,360 via instances of 93,360 cuts.

The worst setup path is the same on both layouts, from the read data of
``u_route_lookup.g_macro[1]`` to ``compare_first[3]``. Its data nets ran
7.0 um on M7 before and 23.6 um after. The worst hold path ran from the
input ``hdr_data[761]`` to ``u_ingress.header_data[761]`` on the old layout,
and from ``u_route_lookup.table_word[87]`` to the write data ``wd_in[87]``
of ``u_route_lookup.g_macro[1]`` on the new one. The hold paths use little
M7 on either.

The VDD drop rose by 0.17 points because the M8 straps no longer sit over
M6 straps of their own net, so current reaches M6 only at the M7 crossings.
The worst rail improved from 1.81 % to 1.66 %.

5. What was not checked
=======================

The deck judged 220 of the die's 1,100 windows, sign-off's own draw, and
left 89,530 markers of 14 rules that it does not judge. The project's own
flow checks (floorplan, clock trunk on M5 to M7 at 98.7 %, skew report and
outline) passed on the new layout. Bench, coverage, equivalence and power
were not rerun at that point, since the RTL and netlist did not change.
