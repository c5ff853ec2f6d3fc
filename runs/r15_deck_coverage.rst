.. ===========================================================================
.. r15_deck_coverage.rst : deck draws on the release candidate
.. ===========================================================================

=======================
R15 Deck draw coverage
=======================

1. Runs
=======

Each sign-off run judges the deck on 220 of the die's 1,100 windows and
keeps one clip per judged window. On the release candidate of record R13
(commit ``24e4a7a``, DEF digest ``4dada06c``, GDS digest ``96202a0f``) the
drc check was run eight more times with seeds 11 to 18, each with its own
output folder and two threads, side by side (``make deck-draws``), before
the record run of the release. They took about an hour. ``make
deck-coverage`` then counted the windows that the draws judged together,
from their clips: two draws judged the same window when their clips have
the same extent on every layer.

2. Results
==========

The draws are listed below in the order counted.

======= ===== ============= ============= ======= ===== ======
Seed    drc   Judged rules  Stock rules   Windows New   Union
======= ===== ============= ============= ======= ===== ======
11      pass  0             89,410        220     220   220
12      pass  0             89,010        220     108   328
13      pass  0             89,277        220     63    391
14      pass  0             88,693        220     46    437
15      pass  0             90,484        220     44    481
16      pass  0             90,974        220     32    513
17      pass  0             87,782        220     40    553
18      pass  0             89,809        220     28    581
======= ===== ============= ============= ======= ===== ======

No draw found a marker in a judged rule, so nothing was fixed. The markers
in the 14 rules that stock blocks break are counted only, as sign-off does.
The eight draws judged 581 of the 1,100 windows, 52.8% of the die, and the
coverage check failed as it must under 80%::

    deck_windows: 581 of 1100 windows judged, 52.8%
    deck_windows: FAIL 52.8% of the windows judged, under 80%

3. Why the share is low
=======================

The draws are not independent samples of a fifth of the die. Of the 581
windows, 223 were judged by one draw only and 17 by all eight, and each new
draw added fewer new windows (108, then 63, then 46 and down to 28). The
draw favours some windows, which agrees with a sampler weighted by content,
so the windows over the SRAM macros and in the sparse channels are rarely
drawn. Independent draws of 220 would have judged about 915 windows after
eight. At the last rates about 20 more draws would be needed for 80%, which
did not fit the release schedule, so the target of 80% stays open.

4. What was not checked
=======================

Windows that no draw judged were not checked by the deck, and the SRAMs are
black boxes in every draw. The draws ran on the first release candidate.
Its whole sign-off then read hold at FF under the 10 ps target, and the
release layout (commit ``fbd850d``) pads hold after routing to a higher
margin, so it differs from the candidate in the hold cells that the repair
after routing placed and in the wires it routed again. The eight draws were
not repeated on it. Four more draws started on the candidate were stopped
when the layout changed. The release layout's own draws, in its record and
release runs, are counted in record R16.
