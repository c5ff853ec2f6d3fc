.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

=========================
Hermon-BFER design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show, and the plan was fixed before the specification was written.

1. First review
===============

The findings of the first review are listed below. Sections cited are those
of the Hermon-BFER specification, and the runs are the testbench runs of its
section 8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``rep_ready`` registered, ready high in one cycle and low in the
       next makes the lane load a new descriptor over the one on the port,
       or send it twice. The ``disp_`` port and the AXI B and R channels
       fail the same way.
     - serious
     - Ready inputs of sending ports drive the load enables of their output
       registers directly (334 ps east, 623 ps AXI), and synthesis keeps a
       load-enable multiplexer rather than a clock gate on these registers.
       Receiving ports keep a registered ready and a two-entry skid buffer
       (sections 6.1 and 7).
     - ready_random, sign-off timing of the ready paths
   * - R2
     - Two contexts of one counter macro at full rate read on all odd edges
       and write back on all even ones, so an AXI counter read, which
       cannot time out, waits for ever. A clear between a read and its
       write-back is undone.
     - serious
     - Same-context bypass. An AXI read takes a free edge, or a header slot
       after eight slots. A clear stops headers and drains first
       (sections 3.3 and 4.7).
     - counters, table_writes, axi_reset
   * - R3
     - Six walkers reading on one edge offer six descriptors to four lanes,
       so two miss each slot: 2.4 cycles per replica (2.55 at N = 7)
       against the limit of 2.
     - serious
     - Even walkers read on even edges and odd walkers on odd ones, at most
       four descriptors per edge. List writes reach each group on its free
       edge (section 3.2).
     - long_lists
   * - R4
     - A walk of 2,048 nodes holds a walker for 4,096 cycles and closes the
       header port. One such header in 1,000 cuts the rate to
       235 M headers/s. A cleared list loops on node 0, and a 12-bit count
       can exceed 2,048.
     - serious
     - A walk ends after count nodes. Count 0 or above 2,048 is a drop, and
       a wrong last flag is a counted list error. The stall follows from
       entropy steering and stays, and the rate is stated for a given mix
       (section 4.6).
     - list_limits, workload
   * - R5
     - A one-cycle core reset can fall between two ``axi_clk`` edges, so an
       accepted AXI access never gets its SLVERR and the master hangs. Any
       one-cycle event from core to AXI can be missed alike.
     - serious
     - The internal core reset lasts at least two cycles, the AXI side sees
       the reset from the pin register on, and each event to the AXI domain
       is a level held until acknowledged. An issued table write always
       completes, and a cut request is answered by the core's done level,
       so SLVERR goes only to a request the core did not carry out
       (sections 2.1, 2.2, 3.2 and 4.8).
     - core_reset, axi_reset
   * - R6
     - Latency counted at the pins was 10, at the limit, and a registered
       output FIFO would make it 11.
     - serious
     - Pipeline recut so that the record is registered at t+7 and offered
       at t+8. Latency counts to the first possible transfer, 9. The FIFO
       falls through when empty (section 3.1).
     - all runs, workload (``disposition_latency_cycles``)
   * - R7
     - The IR basis left out the macro models' clock and leakage power,
       about 3.9 mW a macro, which brings macro power to 230 mW against
       82 mW.
     - serious
     - Wrappers gate each macro clock with its access enable. Grid and bumps
       are sized for about 300 mW, and the first IR run decides the bump
       pitch (section 6.2).
     - sign-off power and IR, run R06: 133.5 mW and 1.81% static drop, estimates
   * - R8
     - The counter path left out 180 um of wire and an 8:1 select and used
       50 ps clock-to-output, where ``SS_eol`` gives 76 to 95 ps. It comes
       to about 620 of 694 ps.
     - minor
     - One read data register, adder and pending-sum register beside each
       counter macro, so the adder starts from a flip-flop. Budgets use
       90 ps clock-to-output (sections 3.3 and 7).
     - routed timing of the counter paths, run record R04
   * - R9
     - A 25 fF macro clock pin on a shared leaf buffer gives about 115 ps of
       slew at ``SS_eol`` against 80 ps.
     - minor
     - Each macro has its own clock gate and leaf buffer, which can also
       clock it early for hold (section 6.1).
     - sign-off slew and clock checks
   * - R10
     - ``headers_mpps`` has 0.04% of headroom (700.28 against 700).
     - minor
     - No change to the limit. The window runs from the first to the last
       header transfer, and the workload mix is stated (section 4.6).
     - workload
   * - R11
     - The rule of choosing N nearest 82,000 cells picks N = 7 from the
       estimate, which the zones planned for N = 6 cannot hold.
     - minor
     - N = 7 was set at the first synthesis, and the outline was fixed
       from the real area, a core of 430.9 x 239.2 um (section 5.1).
     - run records R01 and R04
   * - R12
     - The cell limit of 164,000 is twice the required 82,000, so the size
       check passes a far larger design.
     - minor
     - None. The limit is a ceiling, because synthesis settings alone move
       the count by half. At N = 7, the largest count allowed, synthesis
       gives 36,018 cells, and no logic was added to reach 82,000.
     - run records R01 and R04

2. Second review
================

A second review of the plan under the same rules found the cases below. Each
held for the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A table clear or a list write rewrites nodes while queued headers
       still point to them, so walkers send descriptors from zeroed or
       reused nodes.
     - serious
     - ``COMMAND.FENCE`` with ``FENCE_BUSY``, and a clear waits until every
       accepted header is finished (section 4.7).
     - table_writes
   * - S2
     - Round-robin lanes let a later packet of a flow overtake an earlier
       one on a faster lane.
     - serious
     - A fixed lane per walker, with at most one even and one odd walker on
       a lane (section 4.5).
     - lane_order
   * - S3
     - After an AXI reset the first read can return the data of the read
       that the reset cut off.
     - serious
     - The AXI ready outputs stay low until the core has finished and
       discarded any outstanding request (section 4.8).
     - axi_reset
   * - S4
     - Skew between the two clock pins is taken as zero, so a hold miss at
       the chip stays invisible to block sign-off.
     - serious
     - A chip-integration limit of 10 ps on pin skew, added to the setup and
       hold uncertainty of all paths between the clocks (section 2.1).
     - constraints, sign-off timing
   * - S5
     - The own-bit test ignores the BIER set, so a copy for another set is
       accepted and its receivers get duplicates.
     - serious
     - Four BIFT entries map a BIFT-id to a BSL and an own-bit index, and
       any other BIFT-id reads as own bit clear (section 4.2).
     - outcomes

3. Review of the release 1.1 work
=================================

The work for release 1.1 (hold-cell and clock-tree recovery in the frozen
outline, hand-off models and deck coverage) was reviewed against the
released block in the same way, and corrected before it began. The findings
are listed below. The records named are those of the project's runs folder.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A shallower tree moves each clock's middle (279.0 and 283.3 ps at
       SS_eol, 178.8 and 185.2 ps at FF) by about 30 ps a buffer level. The
       chip's tree and every port budget count from these middles, so east
       input setup (28.2 ps through the models) or AXI input hold (16.8 ps)
       would fail at the chip.
     - serious
     - Each middle is held within 5 ps of release 1.0, and a larger move is
       declared first as an interface change.
     - insertion delay report of the release run against release 1.0
       (records R13, R17 and R19)
   * - P2
     - A pin check of the signal pins alone leaves the M9 supply straps and
       the outline unchecked, and the top check reads its plan from the
       edge constraints, so fixed pin coordinates would make it fail for
       the wrong reason.
     - serious
     - The check compares the outline, signal pins and supply shapes with
       a committed pin plan, and the top check reads that plan. The freeze
       is a hard requirement, outside the rule of three attempts.
     - pin check, seen failing once (handoff-bad-pins)
   * - P3
     - Each deck draw lists about 89,530 markers in rules that stock blocks
       break, so fixing every marker found cannot be done, and draws run
       after the record run would void it.
     - minor
     - Only markers in judged rules are fixed. The draws run on the release
       candidate before the record run, and windows are counted from the
       clips.
     - deck coverage records (R15 and R18)
   * - P4
     - The hold census counts instances named ``hold<N>`` only, so
       clock-side delay buffers or renamed padding go uncounted, and a tree
       that trades hold cells for clock buffers could raise power.
     - minor
     - The census counts every cell added for hold on either side of the
       clock. Standard-cell area and workload power may not rise.
     - census on the 1.0 and 1.1 layouts (records R12, R17 and R19)
   * - P5
     - The 80 ps clock-net limit is measured only at the sinks. Sign-off
       judges slew against 150 ps, and clock slew at TT on flip-flop pins
       only, so roots, trunks and gate pins are unchecked.
     - minor
     - Every pin of both clock networks is measured at SS_eol and FF and
       fails over 80 ps.
     - hand-off timing clock slew check, seen failing once
       (handoff-bad-clock, record R14)

4. Review of the release 1.2 work
=================================

The work for release 1.2 (a 1.5 GHz grade at 666 ps on the layout that also
signs off at 714 ps) was reviewed against the released block, the sign-off
command's rules and the grade's limits in the same way, and corrected
before it began. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - Sign-off takes the bench's period from the design file's first
       clock, so a grade configuration on the 1.4 GHz design file runs the
       workload at 714 ps. Its header rate of 700.28 M/s then fails the
       grade's 750, and the power check finds the workload's clock slower
       than the constraints' 666 ps.
     - major
     - The grade has a design file of its own, equal to the 1.4 GHz one
       but for ``core_clk`` at 0.666 ns and ``axi_clk`` at 1.332 ns, named
       by its configuration.
     - the grade's sign-off bench, goals and power checks (record R22)
   * - Q2
     - The constraints set the core period to 714 ps outright, so a mode
       variable for the grade is overwritten and the grade is timed at
       714 ps. With a default of 666 ps and nothing set for 1.4 GHz, that
       sign-off would time 666 ps and report it as its own.
     - major
     - One period variable, ``CORE_PERIOD_PS``, whose default of 666 ps
       synthesis, layout, the hold ECO and the views read. The 1.4 GHz
       configuration sets 714 ps in its func mode. There is no second copy
       of the constraints.
     - each configuration's sdc check and period figure (records R20 and
       R22)
   * - Q3
     - The full-load macro powers of the specification are rates at
       1.4 GHz. At 666 ps the macros make 7.2% more accesses, so the
       grade's power and IR drop would leave out about 6 mW.
     - minor
     - The grade's limits carry 1.61, 2.69 and 3.22 mW (times 714/666,
       rounded up).
     - the grade's power and ir checks (record R22)
   * - Q4
     - A missed grade was to be listed as pending in its configuration,
       which has no such key, and a release sign-off over both
       configurations would then end SIGNOFF FAIL, so the fallback could
       never be released.
     - major
     - Misses are rows ``bfer_1g5:CHECK:ITEM`` of the pending list, and
       then only the 1.4 GHz configuration runs under ``--release``. The
       grade closed (record R21), so no such row exists.
     - the release run and its record (R22)
   * - Q5
     - The work let a clock's middle move as a declared interface change,
       while the same GDS is claimed for the 1.4 GHz chip. Block sign-off
       counts port budgets from the block's own arrival, so a change of one
       tree level (about 30 ps) passes at the block and fails east input
       setup or AXI input hold at the chip.
     - major
     - Middles within 5 ps of release 1.0's at both corners are a hard
       requirement, like the pin check, outside the rule of three attempts.
     - insertion delay report of the release run against release 1.0's
       (record R22)

5. Review of the release 1.3 work
=================================

The work for release 1.3 (the control bit ``CTRL.MISS_DROP``, added by an
ECO on the database of the 1.2 layout) was reviewed against the released
block, the sign-off command's rules and the ECO plan in the same way, and
corrected before it began. The findings are listed below. E6 and E7 came up
during the work and are recorded in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The project's equivalence proof takes its hints from the synthesis
       that the layout read, and stops when the layout's netlist came from
       another synthesis. The ECO netlist was laid out from the synthesis
       of release 1.2, so a proof against the patched RTL stops at once,
       and the hints of release 1.2 with the patched sources end undecided
       at the wall.
     - major
     - A proof in two steps, each with a wall of 300 s and each seen to fail
       on a bad input. The patched synthesis is proved against the patched
       RTL with its own hints, and the ECO netlist against that synthesis
       register by register.
     - ECO equivalence steps of continuous integration and the release run
       (records R23 and R24)
   * - E2
     - Sweeping gates left without a load removes cells of the start
       netlist, and removing fill and placing it again over the whole die
       removes and adds thousands of fill cells. The frozen placement check
       would fail, and so would a goal of twice the planned cells added.
     - major
     - The frozen table names only what the ECO changes. The plan counts
       logic and fill cells apart and bounds the cells removed as well, and
       fill goes back only in the rows that the new cells use.
     - sign-off's frozen check and its figures (record R24)
   * - E3
     - The port registers stand 0.1 ps inside sign-off's skew bar at
       666 ps, and incremental routing moves clock trunks near the changed
       nets. Holding only the new leaf leaves every other clock net free to
       move.
     - major
     - Every clock net but the new leaf keeps its wiring of release 1.2.
       These nets are held as special wiring while the ECO routes, and the
       project's clock wiring check compares them with the DEF of release
       1.2. The skew
       bar stays a sign-off item.
     - clock wiring check, sign-off's clocks check at both grades
   * - E4
     - A miss listed as pending fails under ``--release``, and
       ``make signoff`` passed one set of arguments to both configurations.
     - minor
     - ``make signoff`` takes the arguments of each configuration apart.
     - the release run and its record (R24)
   * - E5
     - A configuration must include the locked limits file of its own name,
       and only those of ``bfer`` and ``bfer_1g5`` were locked.
     - minor
     - Both ECO limits files are locked, with exactly the limits of
       ``bfer`` and ``bfer_1g5``.
     - lock check
   * - E6
     - The leaf of ``CTRL.ENABLE``, which the change was first planned to
       use, also clocks four header input registers, which are port
       registers (E3).
     - major
     - The new register takes the leaf of ``CTRL``'s read-back register
       ``read_word[0]``, which clocks no port register.
     - leaf check before the edit, which fails on the leaf of
       ``CTRL.ENABLE`` (record R23)
   * - E7
     - The first punt select was equal to the RTL only on reachable states.
       Sign-off's equiv check compares next states from every state and
       failed ``record[22]`` and ``record_outcome[0]`` for a compared
       reason of 7.
     - minor
     - The select was rewritten on compared reason bits 1 and 2, with one
       AND gate more.
     - sign-off's equiv check (record R23)

6. Review of the release 1.4 work
=================================

The work for release 1.4 (spare cells added to the database of the 1.3
layout for later metal-only changes, with no change to the RTL) was reviewed
against the released block, the sign-off command's rules and the spare plan
in the same way, and corrected before it began. The findings are listed
below. F6 to F10 are the lesser points of the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Sign-off's ``nets_rerouted`` counts every net whose shapes differ
       from the start, new nets included, and the 30 of release 1.3 held
       the ECO's new nets. A goal on the existing nets whose wiring
       changes, set at none, fails on the first tie net.
     - major
     - The plan counts the new tie nets and the changed existing nets
       apart, and the goal is their sum, 91 new and 0 changed. The spare
       check counts the changed existing nets alone.
     - sign-off's frozen figures and ``nets_rerouted`` goal of 91, the
       spare check's count of changed nets (``make spare-check``)
   * - F2
     - The census takes every added cell with one input and one output for
       a hold buffer, and the ECO's own buffers and inverters raised the
       count of release 1.3 from 3,278 to 3,286. Every spare inverter,
       buffer and delay cell would count as hold, so hold cells equal to
       release 1.3's could not be met.
     - major
     - The census lists the cells that match the spare pattern in a row of
       their own and gives the figures of release 1.3 unchanged on the 1.3
       database. Its bad case still fails.
     - the census's spare row on the spare and 1.3 databases (``make
       flow-hold-buffers``), its bad cases (``make flow-hold-buffers-bad``
       and ``flow-hold-buffers-bad-spares``)
   * - F3
     - The routing stage of release 1.3 releases and routes again every net,
       clock nets included, whose M1 to V2 shapes cross a new cell. Spares
       at 1 to 2% of the cell area would release hundreds of nets, leaf
       clock nets among them, and break the rule that clock wiring stays as
       released.
     - major
     - Spares go only into free sites that no M1 to V2 shape of a clock net
       crosses, and the plan took only sites that no net's shapes cross.
       The routing stage stops on a clock net over a spare, and the plan
       counts the crossings.
     - the plan's clean sites (record R25), the routing stage's bad case
       (``make spare-route-clock-bad``), the clock wiring check with no
       allowance
   * - F4
     - The lock check gives only a note for a configuration whose limits
       file is not locked, so both spare configurations would sign off
       against limits that nobody locked (E5).
     - minor
     - Both spare limits files are locked, with exactly the limits of
       ``bfer_eco`` and ``bfer_1g5_eco``, and the project's copies are
       those of the lock.
     - the lock and each spare configuration's lock check, the limits
       files copied from the lock
   * - F5
     - The change of release 1.3 was taken for one flip-flop and a few
       gates, but record R23 lists 13 cells, among them a hold delay cell,
       two SLVT gates and four SLVT buffers on a branch of 294 um. A single
       LVT cluster with one buffer cannot serve it.
     - major
     - A cluster serves a local flip-flop with its next state and
       read-back, and holds a hold delay cell and a branch buffer of the
       branch's drive, SLVT where R23's slacks ask for it. A long branch is
       built from the branch buffers of several clusters, at most 75 um a
       hop. The branch of release 1.3 runs through four clusters and is
       expected to meet 666 ps, but was not timed.
     - record R25, sections 2 and 4, the spare map
   * - F6
     - Running the lock, design and bench of the spare configurations in
       continuous integration beside the ECO configuration's would repeat
       them and miss the aim of 30 minutes.
     - minor
     - Continuous integration runs them once, on the ECO configuration,
       since the spare configurations read the same design file and bench.
     - continuous integration and its time in record R26
   * - F7
     - A bad case that joins a register input to a spare output and keeps
       its driver gives the net a second driver, which the equivalence
       checker refuses before any proof.
     - minor
     - The bad case moves the load pin off its net onto a spare output, and
       the proof must end not equivalent.
     - ``make spare-equivalence-layout-bad``
   * - F8
     - The clock wiring check of release 1.3 allows the new register's leaf
       to differ. On the spare layout that allowance would hide a change
       of that leaf.
     - minor
     - On the spare layout the check allows no clock net to differ from
       release 1.3.
     - ``make spare-clock-wiring`` and its bad case
   * - F9
     - A distance rule set before the free sites were counted could ask for
       clusters in channels between the macro columns that have no room for
       them.
     - minor
     - The rule was fixed after the plan had counted the free, clock-clean
       and clean sites of every channel.
     - record R25, section 4, the spare check's distance rule
   * - F10
     - The deck judges a sample of windows, so a cluster can lie outside
       every judged window without the record saying so.
     - minor
     - The deck record lists the clusters that no draw judged.
     - deck coverage in record R26

7. Review of the release 1.5 work
=================================

The work for release 1.5 (the control bit ``CTRL.PROTO_DROP`` built from the
spares of release 1.4 as a metal-only change, signed off at both grades) was
reviewed against the released block, its scripts, its testbench and the
sign-off command's rules, in the same way, and corrected before it began.
The findings are listed below. G10 to G15 are the lesser points of the same
review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Sign-off allows twelve bench runs and the 1.3 design files already
       hold twelve (the ten of release 1.2, ``miss_drop`` and
       ``miss_drop_rate``), so a thirteenth run for ``PROTO_DROP`` fails
       the design check at both grades.
     - major
     - The 1.5 bench patch extends the two runs of release 1.3, keeps
       their names and keeps the twelve runs under 40 s together.
     - sign-off's design and bench checks of both metal-only
       configurations (record R28)
   * - G2
     - Reading the change from the 1.5 synthesis against 1.3's names some
       200 cells of unchanged logic that synthesis maps afresh (R23), and
       the 1.4 select is 1.3's hand-placed logic on 1.2's netlist, so the
       difference names cells and pins that the layout lacks.
     - major
     - The change is read from the 1.5 RTL patch against 1.3's patched
       RTL and mapped onto the fan-in cones of the new register,
       ``read_word[2]``, ``record[22]`` and ``record_outcome[0]``, found by
       query in the 1.4 routed netlist. The 1.5 synthesis is only the
       proofs' reference.
     - record R27, sections 2 and 3 (``scripts/metal_cones.py``); the
       equivalence proofs (``make metal-equivalence``)
   * - G3
     - A leaf check that counts only port registers accepts a gated
       ``core_clk`` leaf or an ``axi_clk`` leaf; on a gated leaf a ``CTRL``
       write leaves the bit at 0 while the checks pass.
     - major
     - The leaf is a ``core_clk`` leaf with no clock gate on its path to
       the root. The plan names a register of the design on it, and the
       leaf check prints the clock and every cell on the path and fails on
       another clock, a gate or a port register.
     - ``make metal-leaf`` and ``make metal-leaf-bad`` (gated leaf,
       ``axi_clk`` leaf, port register); sign-off's equiv clocks item
   * - G4
     - The 1.3 fault patch edits a line of the 1.3 RTL patch that the 1.5
       patch changes too, so the 1.5 patch no longer applies and the fault
       item fails as a crash.
     - major
     - Each metal-only configuration carries two faults written as changes
       of the 1.5 patch, one dropping the ``PROTO_DROP`` term and one the
       ``MISS_DROP`` term. The 1.3 fault stays with the 1.3 and 1.4
       configurations.
     - sign-off's fault items of both metal-only configurations
   * - G5
     - Every reset of the bench resets both domains together and every 1.3
       read of ``CTRL`` masks bits 1 to 0, so a lost reset of the new
       register survives.
     - major
     - The bench sets the bit, applies a core reset alone in traffic and
       finds the bit clear, applies an AXI reset alone and finds it set,
       and compares bits 2 to 0 on every read-back.
     - bench runs ``miss_drop`` and ``miss_drop_rate``; sign-off's
       mutants
   * - G6
     - Putting every miss in ``signoff/pending`` as ``NAME:CHECK:ITEM``
       fails where the target is judged by an own script: sign-off refuses
       a row under which none of its items fails.
     - major
     - A sign-off miss stands as ``NAME:CHECK:ITEM`` and that
       configuration runs without ``--release``; a miss of an own target
       stands under a key without a colon, the release run stays under
       ``--release``, and its record gives the verdict with that row.
     - ``make signoff`` (own steps named in ``signoff/pending`` print
       MISS), record R28
   * - G7
     - The spare check, census and equivalence script of release 1.4 fail
       on any used spare: an input off its tie net, an output on a net, 90
       unpaired flip-flops where 91 are required.
     - major
     - The scripts that rebuild 1.2 to 1.4 stay. The spare check, map,
       census and equivalence script take the plan's list of used spares,
       empty by default, and the proof compares the unpaired registers with
       the free spare flip-flops.
     - spare check, census and proofs on the 1.4 and 1.5 databases
       (``make spare-check``, ``make metal-spare-check``,
       ``make metal-hold-buffers``, ``make metal-equivalence``)
   * - G8
     - Continuous integration that runs only the second proof and the
       stage's own rules lands a 1.5 synthesis from a wrong patch, or a
       branch with negative slack at 666 ps, green.
     - major
     - Continuous integration runs both proofs on the 1.5 sources and
       netlist and sign-off's slack check of ``bfer_1g5_metal_eco``.
     - continuous integration (``scripts/ci.sh``)
   * - G9
     - Routing in the live database moves neighbours and clock trunks, and
       its remedy for a pin without access releases more nets, which the
       clock wiring rule forbids.
     - major
     - The touched nets are routed by the held-wire method of releases 1.3
       and 1.4, from the 1.4 DEF with only their new wiring spliced back; a
       stop on a pin without access is a failed attempt.
     - the clock wiring check with one leaf allowed
       (``make metal-clock-wiring`` and its bad case); the stage's rule on
       untouched nets (``make metal-route-bad``)
   * - G10
     - The interface's note that software writing ``CTRL`` with 0 or 1
       sees no change is wrong once bit 2 exists.
     - minor
     - The note says 0 to 3.
     - the interface description, ``CTRL``
   * - G11
     - New cases that write ``CTRL`` with single bits leave the other bit
       at an old value and hide a bit that is not independent.
     - minor
     - New cases write ``CTRL`` through a task that sets all its bits, and
       the model gives bit 2 the state and write rule of bit 1.
     - bench runs ``miss_drop`` and ``miss_drop_rate``
   * - G12
     - The four-state check sends no reason-5 header and writes no ``CTRL``
       bit above 0.
     - minor
     - No fix; the record says that the check does not cover the bit.
     - record R28
   * - G13
     - A write in flight tested only for the new outcome misses a bit that
       applies early.
     - minor
     - The in-flight case keeps both checks of 1.3's rate test: the old
       outcome for headers offered well before the write, the new one from
       the slot after the response.
     - bench run ``miss_drop_rate``
   * - G14
     - A branch hop measured between cluster centres understates the wire
       by up to the span of a cluster (7.9 um).
     - minor
     - Each hop is measured as routed wire from one buffer's output to the
       next buffer's input.
     - ``make metal-hops`` and its bad case; record R28
   * - G15
     - Rails and straps share layers with the change, so a layer-by-layer
       compare of signal wiring alone misses a changed strap.
     - minor
     - The base-layer check compares the special nets too.
     - ``make metal-base-layers`` and its bad case for a changed strap

8. Faults of release 1.5 and review of their repair
===================================================

Three faults at the ports were found in the released block of release 1.5,
each present since release 1.2. Their repair changes the header port's
slot and the disposition latency, and was reviewed in the same way against
the repaired RTL and the interface description, with directed simulations
of AXI resets of one to three cycles at each AXI edge around a ``COMMIT``, a
``STAGE`` write and a counter read, and of core resets of one to three
cycles at each edge around headers of either phase. The review found no
fault in the repair. H1 to H3 are the faults, and H4 and H5 the points
that the review raised.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 14

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A ``COMMIT`` whose later handshake falls one AXI edge before the
       first that samples ``axi_rst_n`` low is taken by the core, and the
       AXI reset zeroes the staging registers before the write issues, so
       the entry is written all zero (a context miss for every header of
       its key, or a list node of BFR-id 0 and next 0).
     - serious
     - The table port takes the staged word with the request and writes
       that word.
     - bench run ``axi_reset``; fault ``fault_commit_word_live``
   * - H2
     - With a one-cycle AXI reset, the response of the dropped transaction
       is loaded at AXI edge a and transfers at AXI edge b to a master that
       holds its ready high.
     - major
     - The pin register masks the slave's ready and valid outputs from
       AXI edge a on.
     - bench run ``axi_reset``; fault ``fault_axi_valid_late``
   * - H3
     - A sender whose ``hdr_valid`` repeats every two cycles in the phase
       that ``hdr_ready`` never took is never served.
     - serious
     - Each slot is offered in both of its cycles; a header taken in the
       first waits one cycle in the header register, and the record of one
       taken in the second waits one cycle ahead of the disposition FIFO,
       so the latency is 10 cycles for both.
     - bench runs ``ready_random``, ``counters`` and ``table_writes``;
       fault ``fault_header_phase_fixed``
   * - H4
     - A counter read that issues at the header edge where its wait count
       reaches eight still closes the next slot, so one slot is lost though
       the read has already taken its edge (reasoning only, as in every
       earlier release).
     - minor
     - No fix; the rule of the interface description, section 6.4, is
       kept, and the lost slot costs no header.
     - not covered
   * - H5
     - The testbench's quiet window of an AXI reset started at AXI edge
       a+2, so a ready or valid output at AXI edge a+1 would pass.
     - minor
     - The window starts at AXI edge a+1, the power-on reset included.
     - every bench run
