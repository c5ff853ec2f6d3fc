.. ===========================================================================
.. r02_first_placement.rst : first placement of the full netlist
.. ===========================================================================

=====================================
R02 First placement and global route
=====================================

1. Run
======

The seven-walker netlist of commit ``7fd10d5`` (32,808 cells) was placed on
the first floorplan (core 429.4 x 238.4 um, 62.1% starting utilization)
and taken through the clock tree and global route with the layout's own
constraints at SS_eol.

2. Result
=========

============================== ============ ============
Figure                         Placement    Global route
============================== ============ ============
Setup WNS, functional paths    -217 ps      -193 ps
Setup WNS, from scan_en        (not timed)  -302 ps
Hold WNS                       not judged   +10.2 ps
Hold buffers                   none         about 7,700
Overflow                       none         none
============================== ============ ============

The worst functional path at global route ran from the context read
register through the compare, the VRF hash of each way and the select by
hit into ``lookup_route_address``, about 20 levels with long nets::

    u_ctx_lookup.read_context[0][8] -> ... XOR2x2 x4, AO331x2, AO221x1 ...
      -> u_ctx_lookup.lookup_route_address[3]/D     slack -192.66 (VIOLATED)

The route compare into the record missed by 104 ps, the core reset into
``s_axi_rdata`` by 75 ps, and ``rep_ready`` reached the enables of clock
gates that synthesis had put on the lane registers (-24 ps).

3. Diagnosis and fix
====================

* The context stage did compare, hash and select in series. Each way's
  hit, VRF, row and candidate route addresses are now registered at t+4,
  and only a 4:1 select drives the route and counter macro pins (commit
  ``05429c1``).
* The route stage now registers the first hit and each way's count check
  at t+6, so the record is a select of registered bits.
* The AXI read data register loads from a 2:1 select of registers.
* Table writes reach each macro group from registers of its own group.
* scan_en was timed at 714 ps into 14,000 pins. It changes only in shift
  mode, which is timed at 10 ns, so the layout's constraints false-path it
  (``constraints/bfer_flow.sdc``); sign-off keeps holding it by case
  analysis.
* Synthesis keeps a load-enable multiplexer on every register loaded by a
  ready input, so no clock gate enable hangs on ``rep_ready``.

4. Not checked
==============

Placement timing here has no timing repair and ideal clocks; it was read
only to find the paths.
