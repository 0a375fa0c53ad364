.. =============================================================================
.. own_checks.rst
.. Run C1, the project's own checks on the placed netlist
.. =============================================================================

#############################################
Run C1: Own Checks on the Placed Netlist
#############################################

1 Result
========

Run C1 made the project's own short checks on the RTL and on the netlist of
run P2 (``make check-resets``, ``check-scan``, ``check-scan-offset``,
``check-mbist`` and their fault variants). Table 1 gives the results.

.. list-table:: Table 1. Own checks (run C1)
   :header-rows: 1

   * - Check
     - Result
     - Fault variant
   * - reset X check, four-state Icarus on the RTL
     - pass: no control output unknown after power-on or after each reset alone
     - fails with one read-response flop left without reset
   * - scan shift, one 40 ns waveform on all clock ports
     - **fail**: chain 7 shifts 1,100 bits of 1,101, the other seven pass (pass in run C2)
     - fails with chain 3 cut
   * - scan shift, clock ports offset by a quarter period
     - **fail**: 8,811 of 8,814 bits
     - none needed
   * - MBIST on the placed netlist, from the register file
     - pass on all ten macros, DONE about 5,142 clocks after the start
     - stuck bits in macros 0, 5 and 9 give exactly those FAIL bits

2 Cause
=======

Chain 7 holds the TAP's ``tdo`` flip-flop, the only one clocked on the
falling edge of ``tck``. It sits between two rising-edge flip-flops, so it
passes on the bit it received half a cycle earlier and the chain loses one
bit. Moved to the head of chain 7 in a copy of the database, every chain
matched its stitched length. The stitching in the global placement stage must
therefore put falling-edge flip-flops at a chain head.

Run C2 repeated the scan checks after that change to the stitching. Every
chain now shifts its stitched length with aligned clocks (``make check-scan``:
PASS, 8,814 flip-flops), and placement timing is unchanged (WNS -0.14 ns,
TNS -0.24 ns). With offset clock ports, chain 0 shifts 1,101 of 1,102 bits
and chain 7 loses its pattern, as expected without lockup latches.

The offset run fails as expected: the chains cross from ``clk`` to ``tck``
flip-flops without lockup latches, which the specification (section 6.1) now
requires and the flow does not yet insert.

3 Unchecked
===========

The scan and MBIST checks ran on the placed netlist, not on a routed one. The
MBIST fault run renames the ten macro instances of the flat netlist to the
dotted paths that the bench's fault model matches.
