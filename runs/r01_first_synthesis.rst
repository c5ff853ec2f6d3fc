.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and the walker count
.. ===========================================================================

===============================================
R01 First synthesis and the choice of N
===============================================

1. Run
======

The full RTL was synthesized twice by ``make synth`` on the SS_eol
libraries (LVT first, SLVT allowed) with the functional constraints: once
with six walkers at commit ``299de89`` and once with seven at commit
``7fd10d5``. Both runs met the 714 ps clock in the synthesis estimate of the
layout, with 1 ps and 2 ps to spare.

2. Result
=========

The counts below come from ``build/synth/cell_count.txt`` of each run.

============================ ========== ==========
Figure                       N = 6      N = 7
============================ ========== ==========
Cells, macros included       30,023     32,808
Registers                    10,920     12,845
Inferred clock gates         1,359      1,606
Macros                       38         39
Area (um2, macros included)  58,526     62,614
SLVT share                   6.0%       5.8%
============================ ========== ==========

A walker costs about 2,400 cells, against the 6,500 of the plan's estimate,
and the standard cells take about 5,400 um2 at N = 6 against the 12,000 um2
that the plan assumed. No walker count from 3 to 7 comes near the estimate
of 82,000 cells.

3. Decision
===========

N is set to 7, the count that comes nearest 82,000 cells. No logic was
added to reach a size. The outline is derived from the real area at 62%
starting utilization, so it is smaller than the plan's 452 x 251 um for
N = 7 (see the floorplan record).

4. Not checked
==============

The synthesis estimate is no placed timing. Paths from registers to output
ports were within 12 ps of the period in the estimate and are judged at
placement.
