.. ===========================================================================
.. runs.rst : table of the runs
.. ===========================================================================

====
Runs
====

Each row is one run that decided something; its record is named in the
last column. Setup is at SS_eol and hold at FF, in picoseconds, from the
flow's own reports unless the record says sign-off. Area is the placed
standard-cell and macro area.

===== ========== ============== ======== ======== ====== ======== ===== =========== =========================
Run   Commit     Stage reached  WNS      TNS      Hold   Overflow DRC   Area (um2)  Record
===== ========== ============== ======== ======== ====== ======== ===== =========== =========================
R01   7fd10d5    synthesis      +2       0        n/a    n/a      n/a   62,614      r01_first_synthesis
R02   7fd10d5    global route   -193     < 0      +10.2  0        n/a   n/a         r02_first_placement
R03A  cf269cc    detailed route +14.1    0        +7.9   0        0     n/a         r03_routed_clean
R03E  cf269cc    detailed route +26.2    0        +7.0   0        0     n/a         r03_routed_clean
R04   bd883ed    detailed route +19.4    0        +10.3  0        0     67,369      r04_base_route
R05   be8ef2f    sign-off       +16.8    0        +9.7   0        0     66,845      r05_first_signoff
R06   e3268f8    sign-off pass  +9.0     0        +1.6   0        0     66,923      r06_signoff_pass
R07   35b59b8    sign-off slack +9.0     0        +10.9  0        0     66,995      r07_outline_hold
R08   dd90555    sign-off slack +17.8    0        +10.3  2        0     67,499      r08_power_grid
R09   a161c6c    hand-off views +17.8    0        +10.3  2        0     67,499      r09_handoff_views
R10   3864a8c    mutant proof   n/a      n/a      n/a    n/a      n/a   n/a         r10_mutant_proof
R11   02fc5ec    release pass   +17.8    0        +10.3  2        0     67,499      r11_release
R12   25941db    census, paths  +17.8    0        +10.3  2        0     67,499      r12_hold_causes
R13   24e4a7a    sign-off pass  +19.2    0        +9.1   2        0     67,111      r13_hold_recovery
R13   fbd850d    sign-off slack +19.2    0        +10.1  2        0     67,127      r13_hold_recovery
R14   24e4a7a    hand-off views +19.2    0        +9.1   2        0     67,111      r14_views_pins
R15   24e4a7a    deck draws     n/a      n/a      n/a    n/a      0     n/a         r15_deck_coverage
R16   02bcd56    release pass   +19.2    0        +10.1  2        0     67,127      r16_release
R17   24abb72    sign-off slack +19.2    0        +10.6  2        0     67,092      r17_hold_eco
R18   24abb72    deck draws     n/a      n/a      n/a    n/a      0     n/a         r18_deck_draws
R19   60f4720    release pass   +19.2    0        +10.6  2        0     67,092      r19_release
R20   5588d83    sign-off slack -28.8    -1,847   +10.6  n/a      n/a   n/a         r20_grade_causes
R21   957fe82    sign-off slack +17.1    0        +10.9  n/a      0     n/a         r21_grade_closure
R21   755fc30    sign-off pass  +5.6     0        +10.9  n/a      0     67,071      r21_grade_closure
R22   c3280ae    release pass   +5.6     0        +10.9  n/a      0     67,071      r22_release
R23   32db2d1    ECO sign-off   +6.0     0        +10.9  n/a      0     67,073      r23_eco_plan
R24   3a0221c    own check fail +6.0     0        +10.9  n/a      0     67,073      r24_release
R24   f311678    release pass   +6.0     0        +10.9  n/a      0     67,073      r24_release
R25   a8224ff    spare plan     n/a      n/a      n/a    n/a      n/a   67,213      r25_spare_plan
R26   1fa156e    sign-off fail  +6.0     0        +10.7  n/a      0     67,213      r26_release
R26   369ea48    release pass   +6.0     0        +10.7  n/a      0     67,213      r26_release
R27   70d6f6e    metal plan     n/a      n/a      n/a    n/a      n/a   67,213      r27_metal_plan
R28   08bf12a    sign-off pass  +8.3     0        +10.6  n/a      0     67,213      r28_release
R28   9ef32ef    release pass   +8.3     0        +10.6  n/a      0     67,213      r28_release
R29   f20bff3    sign-off slack -21.4    -483     -7.7   n/a      n/a   n/a         r29_port_repair
R29   81eb644    sign-off slack +18.0    0        +9.2   n/a      n/a   n/a         r29_port_repair
R29   80c41c6    sign-off pass  +13.7    0        +2.3   n/a      0     66,765      r29_port_repair
R29   1bce5f2    sign-off slack +0.2     0        +10.8  n/a      n/a   66,795      r29_port_repair
R30   5a4e105    release pass   +0.2     0        +10.8  n/a      0     66,795      r30_release
===== ========== ============== ======== ======== ====== ======== ===== =========== =========================

The DRC column counts the router's markers; R05's run of the kit's deck
found 49,528 more (record R05), and R06's none. R02's TNS was not
recorded; R03 ran on a netlist copied at 01:36 from the RTL of commit
``05429c1``, and its area was not recorded. R08's overflow is that of its
global route log after the extra iterations, where R07's layout had 16
edges (record R08); both routed without violations. R10 is a proof run on
the RTL, so its timing and layout columns do not apply. R12 reads the
layout of R11 again. R13's first row is the first release candidate, whose
whole sign-off passed with hold under the 10 ps target, and its second the
release layout. R15's DRC column counts markers in judged rules over eight
draws of the deck. R17's row is the release candidate of the hold ECO,
whose slack comes from sign-off's slack check. R18's DRC column counts
markers in judged rules over fourteen draws. R19's layout is R17's. From R20 on, setup is read at
666 ps, the 1.5 GHz grade's period, and comes from sign-off. R20 reads the
layout of R19 with the grade's constraints. R21's first row is layout A7
and its second the release layout A14. Global route overflow was not read
on these layouts. From R23 on the layout is the MISS_DROP ECO on R22's
database; R23's row is the whole sign-off of the ECO layout without
``--record``, and its area is R22's with the ECO's 1.6 um2. The ECO's
routing had no global route of the whole design, so overflow does not
apply. R24's first row is the first release run, in which sign-off passed
and two own checks failed on the hand-off comparison's reading of an ECO
report; its second row is the release run of record, after the fix.
From R25 on the layout is R24's with the spare clusters added; its area is
R24's with the spares' and ties' 140.6 um2. R25's row is the plan, whose
area is the planned one. R26's first row is the first pair of record runs,
in which grid and ir failed on the new cells' unjoined supply pins, and its
second the release run of record. From R27 on the layout is R26's with
the metal-only change of ``CTRL.PROTO_DROP``, which adds no cell, so its
area is R26's; R27's row is the plan. R28's first row is the pair of
record runs, and its second the release run of record, after the views
took sign-off's reference registers. From R29 on the layout is a new run
of the flow on the repaired RTL. R29's rows are its layouts L2, L3, L4 and
L6: L4 is the first pair of record runs, whose own proof and hand-off top
check failed, and L6 the layout whose figures were recorded again; L6's DRC
is that of R30. R30's row is the release run of record.
