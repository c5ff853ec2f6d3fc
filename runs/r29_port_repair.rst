.. ===========================================================================
.. r29_port_repair.rst : repair of three port faults and a new layout
.. ===========================================================================

===========================================
R29 Repair of three port faults, new layout
===========================================

1. Faults
=========

Release 1.5 broke three rules of the interface description for legal
input, each since release 1.2. The causes were read in the RTL and each
case was run on the bench before the repair (section 3).

===== ===================================== =========================================
Fault Case                                  Cause
===== ===================================== =========================================
H1    A ``COMMIT`` whose later handshake is ``bfer_table_port`` loaded
      one AXI edge before the first that    ``write_word`` from the live staging
      samples ``axi_rst_n`` low writes an   registers in every cycle; the AXI reset
      all-zero context entry or list node   zeroed them after the core had taken the
                                            request and before the write issued
H2    After a one-cycle AXI reset the       The slave's ready and valid registers
      response of the dropped read or       cleared from the pin register, one AXI
      write transfers at AXI edge b         edge after edge a, so a response loaded
                                            at edge a was seen at edge b = a+1
H3    A sender whose ``hdr_valid`` repeats  ``hdr_ready`` was offered only in the
      every two cycles in the other phase   phase 0 cycle, whose phase the core
      is never served                       reset alone sets
===== ===================================== =========================================

2. Repair
=========

The RTL of releases 1.3 and 1.5, held until now as patches, was folded into
``rtl/`` (``2c87dbd``), so that the new layout is a run of the flow on the
whole RTL. The repairs followed (``bf6ebfb``, ``f20bff3``, ``81eb644``):

* H1: the table port takes the staged word into ``pending_word`` when it
  takes a ``COMMIT`` and writes that word. The other values the core reads
  from the AXI side (``request_write``, ``request_address``,
  ``request_data``) have no reset and change only at the next start, after
  the core has finished, so they were left as they were.
* H2: the pin register masks the slave's ready and valid outputs, which are
  then low in the cycles that end at AXI edges a+1 to b+1. The first try
  cleared the registers from the reset pin itself. Its global route read
  ``core_reset`` to ``s_axi_rvalid`` at -5.7 ps behind a hold buffer that the
  pin's input path had drawn onto the response's setup path, so the mask
  replaced it.
* H3: each slot is offered in both of its cycles. A header taken in the
  first waits one cycle in the header register. ``hdr_ready`` is the
  admission register masked by the register of a transfer at the last edge,
  so it is low in the cycle after every transfer and ``hdr_valid`` reaches
  no register behind the admission logic. The first cycle's decision looks
  one cycle ahead to a forced counter read and to a clear. Headers count
  from their transfer in every room and drain count. The record of a header
  that entered at once waits one cycle in an alignment register, so every
  record is offered at t+9 and can transfer at t+10 (10 cycles, from 9). The
  disposition FIFO grew to five entries, since a header is now held 11
  cycles and five or six are held when a slot is decided.

The walker count, the macros and every port and register are unchanged.

3. Testbench
============

``eco/repair_tb.patch`` moves the bench's port checks to the repaired rules
and adds the cases of the three faults (the Hermon-BFER specification,
section 8). On the RTL before the repair every run fails. Each fault patch
(``tests/cases/fault_commit_word_live.patch``,
``fault_axi_valid_late.patch``, ``fault_header_phase_fixed.patch``) makes
the runs named in its first line fail, for example::

    COMMIT of table 1 entry 211 accepted at 6114, AXI reset a=6116 b=6120: its key gets reason 6
    DEFAULT_VRF read accepted at 5214, AXI reset a=5220 b=5222: read response at edge 5222
    sender in the first cycle of each slot: 0 of 200 headers taken

With the repair all 12 runs pass in 1.9 s. A sweep of 30 mutants of the new
logic caught 27 before the last cases were added. Two survivors look
equivalent (``force_next_slot`` without ``~read_taken``, ``pending_word``
loaded at every accept), and removing the clear's look-ahead is not caught,
because the bench cannot see the edge at which the core takes a clear.

A review of the repair with directed simulations found no fault: AXI
resets of one to three cycles at each of 19 AXI edges around a context and
a list ``COMMIT``, a ``STAGE`` write and a counter read (228 cases, 225
errors on the RTL before the repair), and core resets of one to three
cycles at 12 edges for senders of either phase and of every cycle. It
raised two minor points, which the Hermon-BFER design review lists as H4
and H5.

4. Layouts
==========

Each layout is the full flow on the synthesis of its commit at 8 threads,
about four minutes, read by sign-off's slack check at 666 ps (and 714 ps
where given) and, from L3 on, its electrical check.

===== ========= =============== ======== ======== ======= ========================================
Run   Commit    Core tree as    Setup    Setup    Hold    Result
                built, padded   666 ps   714 ps   FF
===== ========= =============== ======== ======== ======= ========================================
L1    bf6ebfb   291.1, 291.1    n/a      n/a      n/a     flow's report +12.6 ps; global route
                                                          -5.7 ps on the AXI response (H2 above)
L2    f20bff3   307.3, 307.3    -21.4    n/a      -7.7    57 ends short: route compare, hdr_valid
                                                          to hdr_ready (-20.6), the east inputs
L3    81eb644   280.0, 293.2    +18.0    +66.0    +9.2    electrical fails port_buffers at
                                                          ``hdr_valid``
L4    7b6fb78   280.0, 293.2    +13.7    +61.7    +2.3    slack and electrical pass; whole
                                                          sign-off passes; the views' top check
                                                          reads -0.1 ps hold at ``rep_ready[2]``;
                                                          the own proof ends undecided
L5    da34a8d   280.0, 293.2    +13.7    n/a      +2.3    port nets released before detailed
                                                          routing: no change
L6    db327b5   294.5, 294.5    +0.2     n/a      +10.8   slack and electrical pass; the own proof
                                                          passes in 14 s
===== ========= =============== ======== ======== ======= ========================================

L2's worst path into ``hdr_ready`` ran from the pin through nine repeaters
and four OR gates, because the admission register had ``hdr_valid`` in its
cone and sat near the walker queues. With the mask of L3 the input reaches
only three small registers, and those paths read +108 ps at 666 ps. L2's
core tree came out 17 ps late, which the padding cannot take back, and the
east inputs lost with it; L3's netlist built it at 280.0 ps, as release 1.2
did.

On L3 power recovery after global routing had taken the buffer off
``hdr_valid``, whose paths now have slack to spare, and the port met an AND
gate. L4 holds every port net that one buffer or inverter serves through
global routing (``flow/port_hold.tcl``), which keeps the cell but lets
repair size it. L4 passed the whole sign-off of both grades (the first
record runs, ``80c41c6``), but two own checks failed on it. The hand-off
top check read the hold of ``rep_ready[2]`` to
``u_lanes.g_lane[2].descriptor[12]`` at -0.1 ps through the fast model,
where sign-off read +2.3 ps. The hold ECO had found that end 4 ps short of
its margin and could not pad it. L5 let the port nets go before detailed
routing (``flow/port_release.tcl``), which changed nothing on that end, and
was kept because holding the nets past global routing serves no purpose.

The own proof of the routed netlist against the RTL ended undecided after
750 s (no relation between the registers found), and so did the proof of
the synthesis netlist alone. The RTL of ``2c87dbd`` and a copy of the
repaired RTL whose disposition FIFO reads its head by compare both proved
in 14 s. The five-entry FIFO's pointers have three values that no run
reaches, and an indexed read of a missing entry is undefined in the RTL, so
the proof could not pair the states. ``db327b5`` reads the head by compare
and gives zero past the last entry. L6 is its layout: the proof passes, and
the hold ECO reached every end, but the core tree came out at 294.5 ps and
the east inputs of lane 0 read +0.2 ps at 666 ps, the worst path from
``rep_ready[0]`` through ten repeaters to ``u_lanes.g_lane[0].descriptor[49]``.
L6 is the release layout, DEF digest ``cef90fa9``. Its figures were
recorded again for bench, size, placement, routing, power, slack and
exceptions (``1bce5f2``), and the own checks of ``make signoff`` ran on it
in the development tree. All passed but the hand-off check, which misses
two bars by hairs. The top check reads the setup of ``rep_ready[0]`` against
its budget at 666 ps through the slow model at -0.004 ps, where sign-off
reads +0.16 ps flat, and the comparison of the views with sign-off reads
shift-mode setup 2.01 ps apart against a tolerance of 2 ps::

    top_check: FAIL budget/SS_eol/east/input/setup     10 arcs, worst -0.0 ps at rep_ready[0] fall
    shift  setup  SS_eol     5644.39    5646.40    -2.01  FAIL (over 2 ps)

Its ``axi_clk`` middle at ``SS_eol`` is 289.4 ps, 6.1 ps after release
1.0's. The AXI root took one padding buffer, whose best size overshot the
core registers where the two clocks meet by 5.6 ps (the flow's log:
arrivals 291.8 and 297.4 ps). These are listed as misses; a further layout
to win them back did not fit in the time left before the release run.

5. What was not done
====================

The +10 ps aimed at for the 1.5 GHz grade is missed again. No setup ECO on
the routed database was tried for the ``rep_ready[0]`` paths, and the AXI
root's padding was not made finer. The hold ECO's refusal to pad the L4 end
(``Unable to repair all hold checks within margin``) was not traced into
the router. The layout carries no spare cells, and the spare step of
release 1.4 was not run on it. The clear's look-ahead at the header port is
not checked by the bench (section 3).
