.. ===========================================================================
.. r18_deck_draws.rst : deck draws on the release layout of 1.1
.. ===========================================================================

========================================
R18 Deck draws on the release layout
========================================

1. Runs
=======

The release layout of record R17 (commit ``24abb72``, DEF digest
``450877e1``) took the drc check with other seeds, each with its own
output folder and two threads, side by side (``make deck-draws``), before
the record run of the release. ``make deck-coverage`` then counted the
windows that the draws judged together, from their clips, as in record
R15.

The first seven draws took seeds 11 to 17, as drawn. Each draw writes the
clips of all its windows before it judges any, so the windows of a seed can
be read within two minutes of its start. Seeds 100 to 130 were started only
until their clips were written, and stopped before any window was judged;
they judged nothing and count for nothing below. From the clips of seeds
100 to 124 the next seven seeds were chosen one at a time, each the one
that added most windows not yet judged: 116, 123, 122, 104, 102, 121 and
119. The clips of the stopped seeds filled the disk, and the first start of
these seven ended in errors; the stopped seeds' folders were deleted, and
the seven draws were run again from the start.

2. Results
==========

The draws are listed below in the order counted (``make deck-coverage``).

======= ===== ============= ============= ======= ===== ======
Seed    drc   Judged rules  Stock rules   Windows New   Union
======= ===== ============= ============= ======= ===== ======
11      pass  0             89,600        220     220   220
12      pass  0             89,017        220     108   328
13      pass  0             89,281        220     63    391
14      pass  0             88,704        220     46    437
15      pass  0             90,575        220     44    481
16      pass  0             90,724        220     33    514
17      pass  0             87,652        220     41    555
116     pass  0             88,417        220     30    585
123     pass  0             89,988        220     28    613
122     pass  0             89,545        220     25    638
104     pass  0             89,835        220     24    662
102     pass  0             90,515        220     22    684
121     pass  0             89,758        220     19    703
119     pass  0             91,275        220     18    721
======= ===== ============= ============= ======= ===== ======

No draw found a marker in a judged rule, so nothing was fixed and no draw
was run again for a marker. The markers in the 14 rules that stock blocks
break are counted only, as sign-off does. The fourteen draws judged 721 of
the 1,100 windows, 65.5% of the die, and the coverage check failed as it
must under 80%::

    deck_windows: 721 of 1100 windows judged, 65.5%
    deck_windows: FAIL 65.5% of the windows judged, under 80%

The first seven draws (11 to 17) ran with two threads each beside the
seed screening and took about 50 minutes; the seven chosen draws ran again
from 05:45 to 06:37 beside a CI run.

3. Why the share stays low
==========================

The draw does not choose windows uniformly. Over the 32 seeds whose clips
were read (11 to 17 and 100 to 124), 875 of the 1,100 windows appeared at
least once, 229 of them in one seed only, while four appeared in 30 seeds.
Each further seed adds fewer windows: the seven chosen from the clips added
30, 28, 25, 24, 22, 19 and 18, and the best seed left among the 32 would
have added 16. All 32 seeds judged together would cover 875 windows,
79.5%, so 80% needs more than 32 draws, at about 1.6 hours of processor
time each. That did not fit the release schedule, and the target of 80%
stays open.

4. What was not checked
=======================

Windows that no draw judged were not checked by the deck, and the SRAMs
are black boxes in every draw. The seeds were chosen for the windows that
they add, not at random, so the draws are no sample of the die's markers.
