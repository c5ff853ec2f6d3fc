.. ===========================================================================
.. r10_mutant_proof.rst : sequential proofs of mutants 94 and 103
.. ===========================================================================

========================================
R10 Sequential proofs of mutants 94, 103
========================================

1. Cause
========

Mutants 94 and 103 of the sign-off draw survive every test, and R06 judged
them harmless by reading the RTL. A sequential proof of each mutant against
the design at the block ports was added for them, but its first runs ended
without an answer for both mutants and also for the control mutant of
walker 4, which changes the length of a walk. A proof that has never
refuted a bad input is no check, so controls were added that the proof must
refute before its verdicts on 94 and 103 count.

2. Method
=========

Each run patches a copy of the RTL, synthesizes the original and the mutant
with register names kept, proves each netlist equal to its own RTL, and then
compares the two netlists from reset with the equivalence checker. Three
changes were made.

* Port control. ``tests/cases/mutant_read_data.patch`` inverts bit 0 of the
  value loaded into the AXI read data register, which loads in every AXI
  cycle without a read response held. The block proof must refute it at a
  port. A difference found only at a macro pin fails the control, because
  the checker compares macro pins as outputs too.
* Walker proofs. Mutants 94 and 103 change one walker each (walker 4 and
  walker 3), so the same proof also runs on ``bfer_walker`` alone with its
  ``INDEX`` set to that walker, in the environment below. The control of
  walker 4 runs there as well.
* Patch check. Before the sequential proof, the two netlists are compared
  register by register with no sequence. If they are equal there, the patch
  changes nothing in the design under proof (a mutant of walker 3 proved at
  walker 4, for example), and the run stops without a verdict.

The walker's inputs in the walker proofs are listed below.

=============================== ================================ ======================
Input                           In the walker proof              In bfer
=============================== ================================ ======================
``clock``                       the only clock                   ``core_clk``
``reset``                       1 for 2 cycles, then free        ``core_reset``
``scan_enable``                 held at 0                        ``scan_en``, held at 0
                                                                 in the block proofs
``phase``                       register that toggles every      ``u_ingress.phase``,
                                cycle and clears on ``reset``    the same register
``push``, ``push_walk``         free                             disposition record
``list_write``, ``list_*``      free                             table port
``out_taken``                   free                             lanes
=============================== ================================ ======================

The walker's outputs and the pins of its list macro are compared. Because
every input but ``phase`` and ``scan_enable`` is free and ``phase`` is built
as in the block, a walker proved equal from its first reset on is equal in
the block too, with ``scan_en`` at 0. A walker refuted is not, because the
trace may use inputs that the block never gives.

3. Runs
=======

All runs used the RTL of commit ``3864a8c`` and the SS_eol libraries of
the kit, and all but the first run of mutant 103 used the proof targets as
committed there. Exit is the equivalence checker's code for the sequential
job (0 equal, 1 different, 2 no answer), and wall is that job's own time.

Every run set ``MUTANT_WORK`` to a scratch folder, and the block proofs of
the mutants set ``MUTANT_NUMBERS`` to one mutant each. The two of them ran
side by side, with the relation search allowed 2,200 s of the 2,400 s
budget (``MUTANT_SEARCH_S``).

======================= ==================== ======== ================ ==== ======= =======
Job                     Make target          Level    Verdict          Exit Wall    Threads
======================= ==================== ======== ================ ==== ======= =======
Read data control       mutant-proof-control block    refuted at port  1    5 s     4
Walker 4 control        mutant-proof-control walker 4 refuted          1    1 s     4
Mutant 94               mutant-proof-walker  walker 4 no answer        2    224 s   4
Mutant 103              mutant-proof-walker  walker 3 refuted          1    1 s     4
Mutant 94               mutant-proof         block    no answer        2    1,987 s 4
Mutant 103              mutant-proof         block    no answer        2    1,767 s 4
Mutant 103, first run   mutant-proof         block    no answer        2    604 s   4
Walker 4 control        mutant-proof-control block    no answer        2    1,871 s 4
======================= ==================== ======== ================ ==== ======= =======

The control target took 37 s and exited 0. The walker target took 237 s
and failed, as did both block targets. Each netlist was proved equal to its
own RTL in 14 s or less before its sequential job. The first run of mutant
103 was made before ``MUTANT_SEARCH_S`` existed, and its search stopped at
its default share, 604 s of the 2,400 s budget.

The last row ran the walker 4 control as the port control, with ``make
mutant-proof-control MUTANT_PORT_CONTROL=tests/cases/mutant_observable.patch
MUTANT_CONTROL_WALL_S=2400 MUTANT_CONTROL_SEARCH_S=2200``. The block proof
found no difference in 1,871 s, and the target failed after 1,914 s.

The harness was also seen to fail on bad inputs. ``make
mutant-proof-control MUTANT_PORT_CONTROL=<scratch patch>
MUTANT_CONTROL_WALKER=3``, with a scratch patch that inverts bit 0 of the
data written into the AXI staging registers, failed after 45 s on both
controls::

    difference at: u_route_lookup.g_macro[0].u_sram.u_macro.wd_in[0]
    result: refuted at a macro pin, not at a port as expected
    mutant_proof: the patch changes nothing in walker 3, register by register

The staging registers feed the table port, which writes the route table's
macro, and the checker reported that pin first. The walker 4 control, proved
at walker 3, stops at the patch check.

4. Verdicts
===========

The harness now refutes a control at the block ports and one at the walker,
so both levels are checks. The block proof still finds only shallow
differences, so it cannot refute a mutant that needs a walk. Neither mutant
is decided, and both stay listed as surviving.

* Mutant 94 has no answer at the block (1,987 s) nor at walker 4 (224 s).
  At the walker the search ended by itself after 224 s of its 1,200 s
  budget. The checker pairs registers by name, and bit 3 of ``remaining``
  cannot pair. While a walk runs, the mutant's bit holds the original's
  value when ``phase`` is 0 and its complement when ``phase`` is 1, and
  walker 4 reads it only when ``phase`` is 0. That relation runs through a
  third register, and the checker did not find it. This argument is not
  proved.
* Mutant 103 has no answer at the block (1,767 s). At walker 3 it was
  refuted at once at ``out_valid``, in a trace that holds ``reset`` and
  never raises the free ``out_taken``. The original clears ``out_valid`` on
  reset, and the mutant keeps its power-up value. In bfer, ``out_taken`` comes from lane 1, which
  takes walker 3's descriptor while the port reset holds the lane empty, as
  R06 reads it. The walker refutation therefore does not decide whether the
  block ports differ.

5. What failed or was not checked
=================================

* The block jobs count no reset tick. Their assumption line says so for two
  clocks, so the block proofs compare from power-up with both reset pins
  low at the first frame, and ``MUTANT_RESET_CYCLES`` has no effect there.
  The read data control was refuted in a trace in which both reset pins
  were still low.
* Macro pins are compared as outputs. The port control counts only at a
  port, but a block verdict of equal would also claim equal macro pins.
* The port control is shallow. The block proof has not been seen to refute
  a difference that needs a long input sequence: it gave no answer on the
  walker 4 control, which the ports show once a walk of walker 4 runs. A
  block proof without an answer on 94 or 103 therefore says little.
* The walker proofs start at the walker's first reset, so the edges that
  the block runs from power-up before its core reset arrives are not
  covered there. ``out_taken`` is free, and a walker environment with the
  lanes and the other walker of lane 1 was not tried.
* Both mutants rest on arguments from the RTL that no proof has closed:
  the phase relation for 94 and the lane's take during the port reset for
  103.
