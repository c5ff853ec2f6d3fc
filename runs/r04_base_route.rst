.. ===========================================================================
.. r04_base_route.rst : routed block of the current RTL
.. ===========================================================================

==========================================
R04 Routed block of the current RTL
==========================================

1. Run
======

The netlist of the RTL after the commit-against-reset fix (36,018 cells)
was taken from synthesis to GDS with ``make flow-final`` at commit
``bd883ed``, in 1 minute 43 seconds on eight threads.

2. Cause and fix before the run
===============================

On the netlist before it, four leaf buffers read 83 to 89 ps of clock slew
against the limit of 80 ps. Two inferred clock gates each drove header
metadata registers that sit beside their pins along the whole west edge,
from y = 10 um to 225 um. Synthesis now keeps the multiplexer on the header
input registers, so no gate spans the edge.

3. Result
=========

========================== =========================================
Figure                     Value
========================== =========================================
Core, die                  430.9 x 239.2 um, 435.0 x 243.5 um
Starting utilization       62.1%
Placed cells               57,157 (taps and fill aside), 39 macros
Setup WNS, flow, SS_eol    +19.4 ps (TNS 0)
Hold WNS, flow, FF         +10.3 ps
Router violations          0
Clock trunk on M5 to M7    98.8%
SLVT share                 13.8%
Sign-off slack             36 of 36 items pass
Sign-off electrical        13 of 13 items pass
========================== =========================================

The placement stage alone, before the tree and timing repair, read
-262 ps of setup with ideal clocks; after the tree and repair the global
route read +5.1 ps.

4. Not run
==========

Power, IR, DRC, LVS and the logic checks of sign-off were not part of this
run.
