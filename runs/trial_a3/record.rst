.. =============================================================================
.. record.rst
.. Trials A3 to A5, release 1.3's layout after the handshake mend
.. =============================================================================

###############################################################
Trials A3 to A5: Release 1.3's Layout After the Handshake Mend
###############################################################

Trials A3 to A5 took release 1.3's RTL, with the MBIST handshake mended so
that a served TAP request stays served across ``rst_n``, from an empty build
folder through the whole chain on one machine of 15 cores, with
``FLOW_THREADS=8``. Trial A3 ran from commit ``5510029`` (the first form of
the mend, with the repair chain as trial A2 left it) to the GDS. Trials A4
and A5 ran from a clean clone of ``318643b`` (the mend with its pending
flag) to the tree stage, and then from the global-route stage on with the
repair changes of ``2f983be`` (A4) and ``a2b27ab`` (A5). Every stage before
global routing kept its database between A4 and A5, since its inputs had not
changed.

1 Capacitance at the capture outputs
=====================================

Trial A3 ended as trial A2 had, with one capture output of the merged odd
pair over its capacitance limit after the design-rule pass:

.. code-block:: text

   5_3_eco  before its split   capacitance 0.2862 of 0.3000 at u_merged_linebuf/u_lower_odd/captured[32]/Q
   5_3_eco  after its route    capacitance 0.3123 of 0.3000 at the same pin
   5_4_drc  after its route    capacitance 0.3038 of 0.3000 at the same pin

The split did not lower it because the antenna diodes stayed behind. On the
final database the flip-flop drives only the pass's buffer, but also six
``sg13g2_antennanp`` that the antenna rounds had put beside its far loads,
the slot multiplexers about 1,600 um away at y = 1,546 um, so the
flip-flop still drove the whole wire. Three further buffers of the ECO stage
found no point off the macros on the straight line from a channel to the
band and were left beside their drivers, with the whole wire behind them.

Commit ``a2b27ab`` moves every antenna diode that lies nearer to a buffered
load than to the driver behind the buffer with that load, and places a
split's buffer on a route that runs in x first, then in y first, before the
straight line, so that a capture output's buffer lands in its channel or in
the band.

2 A wire cut that was withdrawn
===============================

Trial A4 cut every wire at 1,000 um in the repair at global route
(``repair_design -max_wire_length 1000``). It found 671 long wires and put
895 buffers on 752 nets, where trial A3 put 238 on 225. Its second round's
incremental route then stopped with ``GRT-0232`` (routing congestion too
high), 1,663 s into the stage. The cut was withdrawn in ``553a995``.

3 The repair chain's parasitics
===============================

Trial A5 ended with every design rule under its margin and timing met in the
flow's view:

.. code-block:: text

   Slack on the final routes (6_final)
     func_slow  setup WNS   0.338  hold WNS   0.198 ns
     func_fast  setup WNS   3.067  hold WNS   0.050 ns
     shift_slow setup WNS   0.991  hold WNS   0.207 ns
     shift_fast setup WNS   2.584  hold WNS   0.050 ns
     bist_slow  setup WNS   0.361  hold WNS   0.208 ns
     bist_fast  setup WNS   3.067  hold WNS   0.050 ns
   Design rules: 0 slew and capacitance pins over a margin

But the logs of its ECO stage, design-rule pass and final stage each hold
2,002 lines of ``STA-1648`` and ``STA-1650``: the tree stage's buffer nets,
whose names hold an escaped slash (``clkbuf_0_u_color_recon\/gated_clk``),
were not found under the session divider ``|`` that the sessions set to read
``extract.tcl``'s files, and their 1,095 nets were timed without wire. The
sessions of trial A3 show the same count. Commit ``2487c4a`` writes the
repair chain's parasitics with flat names (divider ``|``, every slash in a
name escaped) and reads them under the session's own divider, and the reader
stops on any warning or loaded driver left without parasitics. On trial A5's
routed database both corners then read 62,446 nets with no warning, and
every driver that has a load is annotated.

4 The sign-off command on trial A5
==================================

The sign-off command ran on trial A5's final database with an output folder
of its own and no record:

.. code-block:: text

   FAIL  crossings    10 of 12 items passed, 150 s
   PASS  electrical   28 of 28 items passed, 155 s
   PASS  slack        63 of 63 items passed, 158 s
   PASS  lvs          10 of 10 items passed, 836 s
   PASS  drc          3 of 3 items passed, 2025 s
   FAIL  record       14 of 19 items passed, 0 s
   figures: synth_cells=54256 wire_length_um=4.4257e+06 power_mw=148.22 setup_slack_ns=0.31493 hold_slack_ns=0.050868
   SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: crossings, record

The record check compares with release 1.2's recorded figures, which a run
with ``--record`` replaces. The crossing check failed twice:

- In ``shift`` the reset synchronizers are bypassed by ``scan_mode``, and the
  raw resets reach 8,440 registers with no entry for that mode. The
  configuration now lists both resets for ``shift`` alone, as driven by the
  tester and held high while the chains shift. Its crossing check alone,
  rerun on the same database, no longer reports them.
- Scan stitching had put the first stage of the TAP's acknowledge
  synchronizer last in the ``tck`` run of its chain, so that it drove the
  lockup latch into ``clk`` as well as its second stage. The stitching kept
  such a stage off a chain's end only, and now keeps it off the end of each
  clock's run as well (``8c3abbf``).

5 Not run
=========

The own checks did not run on trials A3 to A5, and no fill was drawn.
Trial A3's final database served the power checks on extracted parasitics
(Run W2 record) and the checks of the hand-off views.
