.. ===========================================================================
.. release_notes.rst : release notes of bfer
.. ===========================================================================

=========================
Hermon-BFER release notes
=========================

1. Release 1.0
==============

Release 1.0 is the layout of the release run R11, signed off at the
end-of-life slow corner with the whole sign-off under its release bars.
The RTL and the outline are those of run R06, the first sign-off pass. The
figures of the release stand in the README and in record R11.

1.1 Views
---------

``make views`` builds the hand-off views of the routed block in
``build/flow/views``, as listed below. The Hermon-BFER integration guide
(section 6) describes how each is made and what rests on typical-only SRAM
models.

==================== ==================================================
View                 Contents
==================== ==================================================
``bfer.gds``         routed layout, SRAMs as references
``bfer.lef``         abstract, pins on M4 and M5, supply pins on M9
``bfer_slow.lib``    timing model at ``SS_eol``
``bfer_fast.lib``    timing model at FF
``bfer.v``           routed netlist with scan chains
``bfer.spef``        parasitics from sign-off's extractor and rules
``bfer_func.sdc``    functional constraints, stand-alone
``bfer_shift.sdc``   shift constraints, stand-alone
==================== ==================================================

``make handoff-check`` times the views on their own against sign-off's
slack and reads the abstract and models into a small top.

1.2 Changes since R06
---------------------

The changes since the first sign-off pass are listed below, each with the
record that gives its figures.

===== =============================================================
Run   Change
===== =============================================================
R07   Die and core fixed by coordinates. The repair after routing
      extracts every net and pads hold to 10 ps, and the kit set-up
      writes the fast corner for the flow. Hold at FF rose from
      +1.6 ps to +10.9 ps.
R08   M8 joined to M6 through M7 straps in place of single-cut
      stacks. Setup at ``SS_eol`` rose from +9.0 ps to +17.8 ps, and
      the GDS shrank from 132 MB to 89 MB.
R09   Stand-alone per-mode SDCs written after the clock tree, the
      sign-off extractor's SPEF in the views, and checks that time
      the views against sign-off and read them into a top.
R10   The proof harness for surviving mutants refutes a control.
      Mutants 94 and 103 stay listed as surviving.
R11   Release run and the integration guide.
===== =============================================================

1.3 Known limits
----------------

Power, IR drop and every slack through an SRAM rest on the SRAMs'
typical-only models and are estimates. The deck judged a sample of 220 of
the die's 1,100 windows. Hold at FF has 10.3 ps of margin, and about 3,100
hold buffers sit behind the header inputs because their minimum input
delay of 0 ps counts from the mean clock arrival. The two surviving control
mutants are explained by reasoning in the testbench report, and no proof at
the block's ports has decided them.
