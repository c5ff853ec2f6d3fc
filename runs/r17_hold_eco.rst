.. ===========================================================================
.. r17_hold_eco.rst : hold ECO after routing, and the views' reference
.. ===========================================================================

===================================================
R17 Hold ECO after routing and the views' reference
===================================================

1. Why
======

Record R13 left the release of 1.1 with 4,256 cells added for hold against
a target of 4,000. The repair after routing runs in a session of both
corners, and the port budgets' reference register is then chosen for both
corners at once. That session read the header inputs up to 3.4 ps better
than sign-off, so its margin of 13.5 ps padded every other end 3.5 ps past
the 10 ps target as well. At 12.5 ps (layout g4 of record R13, 3,964 cells)
sign-off read hold at FF as +9.60 ps (func) and +9.11 ps (shift), both at
``hdr_data[738]``.

Record R16 left one of the project's own checks failing: the views'
stand-alone timing read the shift-mode setup of ``rep_ready[0]`` 2.53 ps
more pessimistic than sign-off, against a tolerance of 2 ps.

2. Reading the header input of g4
=================================

The path from ``hdr_data[738]`` to ``u_ingress.header_data[738]`` of layout
g4 was read at FF in shift mode in five sessions. The input's 0 ps minimum
delay counts from the early clock edge at the reference register, so the
choice of that register moves the slack one for one.

=================================== ========================== ====== ======
Session                             Reference register (early  Edge   Slack
                                    edge at FF)                ps     ps
=================================== ========================== ====== ======
Sign-off's slack check              ``g_walker[6].u_walker.``  164.8  +9.11
                                    ``array[8][31]``
OpenSTA, one corner, parasitics of  ``u_table_port.``          165.9  +10.19
sign-off's extractor, constraints   ``write_word[4]``
read after them
Router, one corner, constraints     ``g_walker[1].u_walker.``  163.4  +7.53
read before any parasitics, read    ``remaining[0]``
with the same parasitics
Router, one corner, as above, on    same                       n/a    +11.14
its own exact extraction                                              (worst)
Router, one corner, parasitics of   chosen on extracted wires  n/a    +9.49
sign-off's extractor read before                                      (worst)
the constraints (the ECO session)
=================================== ========================== ====== ======

Three causes are read from the table. The budgets' procedure chooses the
register nearest the mean arrival, and with some 13,000 registers within a
few picoseconds of it, the choice moves with the libraries and parasitics
of the session (sign-off's and OpenSTA's differ by 1.1 ps here). A session
that reads the constraints before the parasitics chooses its reference on
unextracted wires. And the router's own exact extraction reads this path
at least 3.6 ps better than sign-off's extractor. A session for a repair that
sign-off is to agree with must therefore read sign-off's extractor's
parasitics first and the constraints after them, and hold one corner.

3. The hold ECO
===============

A scripted stage now stands between routing and the final stage
(``make flow-eco``, run by ``make flow-final``). For each sign-off mode,
shift first and then func, it writes the routed layout as DEF, extracts it
with the extractor that sign-off uses, and opens a session of the fast
corner alone that reads those parasitics and then the mode's constraints.
It pads only the ends short of 10.8 ps there, with the kit's delay cells,
legalizes the new and resized cells, routes their nets again from an
incremental global route, and fails on any changed net left without wire
or any router violation (seen failing with the routing left out,
``make flow-eco-bad``). Fillers are taken out first and put back after.

The repair after routing, in the session of both corners, now needs no
margin for the header inputs. It pads to 11.5 ps: sign-off reads the other
ends within about 1 ps of that session, and the rest is margin.

4. Layouts
==========

Each layout was run to GDS from the same placement and trees as release
1.0's; the census counted the cells, and sign-off's slack check
(``--only slack``) read the slack.

========= ========================== ===== ====== ====== ====== ======
Layout    Change                     Hold  Area   Setup  Hold   Hold
                                     cells um2    func   func   shift
                                                  SS_eol FF     FF
========= ========================== ===== ====== ====== ====== ======
g4        route margin 12.5 ps       3,964 280.24 +19.22 +9.60  +9.11
e1        g4 and the ECO at 10.8 ps  3,988 281.69 +19.22 +10.64 +10.44
e2        route margin 11.5 ps and   3,659 262.05 +19.22 +10.90 +10.86
          the ECO at 10.8 ps
candidate e2, with the nets of       3,657 261.93 +19.22 +10.65 +10.87
          resized cells routed again
========= ========================== ===== ====== ====== ====== ======

In e1 the ECO added 9 cells in shift mode and none in func mode; in e2
and the candidate it added 42 cells and resized 44 in shift mode (171 nets
routed again in the candidate) and nothing in func mode. The ECO session
read shift-mode hold at +9.49 ps before its repair on e1, where sign-off
read +9.11 ps, so it reads about 0.4 ps better than sign-off, and its
margin of 10.8 ps leaves about 10.4 ps at sign-off. The clock trees are
untouched by the ECO, so the middles stay those of the release layout of
record R13 (178.3 and 184.6 ps at FF, 278.0 and 282.4 ps at SS_eol).

Of the 44 cells that the ECO resized, 21 were buffers that the setup
repair had placed (``rebuffer<N>``), which it turned into delay cells; the
census counts them as hold cells. One of them, ``rebuffer17095``, now an
HB1 cell driving 7.6 fF, gives the worst data slew of the block at
``SS_eol``, 146 ps against the limit of 150 ps (sign-off's electrical
check, which passed; 124.7 ps in record R16). Setup at ``SS_eol`` did not
move (+19.22 ps).

The candidate is the release candidate of release 1.1 (DEF digest
``450877e1``): 3,657 cells added for hold, 261.93 um2, and 54,542 standard
cells of 9,151.95 um2 (census, fillers, taps and macros left out).

5. The views' reference register
================================

The hand-off constraints name one reference register for the port
budgets, which must serve both corners, while sign-off's procedure chooses
one at each corner alone. The views used to take the register whose mid
arrival lay nearest the mean at both corners. A port path's setup counts
from the reference's late edge and its hold from the early one, and two
registers at the same mid arrival can have edges a few picoseconds apart.

The arrival sessions, one corner each, now record the early and late edge
of every register and the register that the budgets' procedure chooses in
that session. The views take the register whose two edges lie nearest
those of each corner's own choice, at both corners. On the layout of
record R16 the new choice lay within 0.81 ps (core_clk) and 1.22 ps
(axi_clk) of the corners' own references. The arrival script fails when
the constraints choose no reference (``make handoff-bad-reference``, seen
failing). On the release candidate the choice lay within 0.05 ps
(core_clk) and 1.22 ps (axi_clk) of the corners' own references, and the
views' stand-alone timing against sign-off's slack check read::

    mode   check  corner    hand-off   sign-off     diff  result
    func   setup  SS_eol       19.22      19.22    +0.00  pass
    func   hold   FF           10.55      10.65    -0.10  pass
    shift  setup  SS_eol     5666.08    5666.23    -0.15  pass
    shift  hold   FF           10.90      10.87    +0.03  pass
    handoff_compare: 4 of 4 within 2 ps

The release record gives the same comparison against the release run.

6. What was not checked
=======================

The ECO session and sign-off still choose their reference registers in
sessions whose libraries and parasitics differ slightly, so the 0.4 ps
between them is a reading on these layouts and not a bound; the margin of
the ECO allows for it. The ECO does not time the slow corner: setup after
it was read by sign-off's slack check only. The ECO may also resize cells
for hold, and was not barred from turning setup buffers into delay cells;
the slew and setup that this left were read by sign-off's electrical and
slack checks only. The route margin of 11.5 ps was tried once; margins
between 10 and 11.5 ps were not tried.
