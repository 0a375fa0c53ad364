.. =============================================================================
.. record.rst
.. Trials E8, L4 and L8, runs E9, F5, R1, E10 and F6, the release pass
.. =============================================================================

###############################################################
Trials E8, L4 and L8, runs E9, F5, R1, E10 and F6: Release Pass
###############################################################

1 Result
========

Run R1 ran ``make signoff`` once from a clean clone of commit ``ab190f4``
with an empty build folder, in 4 hours 9 minutes: ``SIGNOFF FAIL meadowfoam
(not signed off): 25 passed; failed: antenna; open: slack, electrical``.
The antenna check failed only on its pending row, which that commit still
carried, since its layout has no net over the ratio; DRC, LVS, routing and
the clock check pass. Setup misses by 0.406 ns in ``func`` on a path from
the MBIST sequencer to a macro's ``A_MEN`` through a buffer that the ECO
stage added and sized for a net with no wire yet; hold misses by up to
0.038 ns at macro inputs; 1 slew, 6 capacitance and 1 fanout pins remain.
The clock-tree leaves of ``sg13g2_buf_8`` (trials L4 and L8) took the
clock tree from 39.69 to 27.73 mW of the workload peak and the own IR
check's Metal1 density from 80.2% to 67.2%, so that check now passes in the
workload case. The ECO stage's changes cleared the last antenna net and
run F4's white-reconstruction miss, but its new buffers still cannot be
measured when they are sized (trial E8), and resolving the port budgets one
corner at a time (run E10, sign-off run F6) left the result unchanged.
Release 1.0 is not signed off.

2 What changed
==============

.. list-table:: Table 1. Changes of this pass, each with the report line that called for it
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``ab190f4``
     - clock-tree leaves of ``sg13g2_buf_8`` (``-sink_clustering_buffer``)
     - all 1,175 leaves of run G8 were ``sg13g2_buf_16`` driving 20 to 40 fF, and the own IR check's densest Metal1 segment (80.2%, run F4) lay beside one (section 4)
   * - ``ab190f4``
     - ECO stage: no ``sg13g2_buf_1`` in its design-rule and setup repair, 20% slew and capacitance margins, setup repair may buffer and swap pins, up to six antenna rounds
     - run F4's slew and capacitance misses sat on 64 ``sg13g2_buf_1`` repeaters that the stage had added for nets it could not measure (``wire9418`` drove 364.7 fF, limit 300), and its worst ``func`` path ended in an ``xnor2_1``, which has no larger size (section 3)
   * - ``ab190f4``
     - the own checks run beside the sign-off command in ``make signoff``
     - in run F4 the command spent its last 44 minutes on DRC alone, and the own checks took about an hour after it
   * - ``fcbcb75``, ``d2ccd96``
     - own check ``make check-antenna-strict`` with the kit's antenna deck counting no diode joined through upper metal, and its fault variant on a copy without diodes
     - the Repair Pass left the stricter deck not run (section 8)
   * - ``fcbcb75``
     - hand-off views at the typical corner as well
     - the hand-off asks for Liberty at the slow, typical and fast corners; the views had two
   * - ``c614c27``
     - ECO stage: port budgets resolved one corner at a time; setup repaired with ``scan_mode`` and ``scan_enable`` held low
     - run F5: ``m_axis_tready`` read -0.137 ns in the sign-off command and +0.087 ns in the stage (section 5)

3 Parasitics of the nets that the ECO stage adds (trial E8)
===========================================================

Run F4 left 7 slew, 14 capacitance and 1 fanout pins, and every one sat on
or behind a buffer that the ECO stage had added: the stage repairs on
extracted parasitics, and a net that it creates has none until it is
routed, so the resizer counts it as bare pins (EST-0027) and sizes its
driver for no wire. In run F4's netlist 64 of the stage's ``wire*``
repeaters were ``sg13g2_buf_1``; ``wire9418`` drove 364.7 fF and three
drove SRAM data inputs at up to 0.653 ns of slew (limit 0.595).

Trial E8 tried four ways to give the new nets an estimate, each in a
session on run G8's routed database with run E6's extraction:

.. list-table:: Table 2. Trial E8
   :header-rows: 1

   * - Probe
     - What it did
     - Outcome
   * - E8a
     - ``est::set_parasitics_src detailed_routing`` after ``global_route -start_incremental``
     - ``repair_design`` stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_white_recon/_6472_/Y' ... found route to 1 pins, expected 2``
   * - E8b
     - a full ``global_route`` first, then as E8a
     - the global router skips nets that have wires (demand 0 on every layer), and the same RSZ-0074 followed
   * - E8c
     - ``estimate_parasitics -placement``, then ``read_spef``
     - ``[ERROR EST-0104] inconsistent parasitics state``
   * - E8d
     - design-rule and setup repair on placement estimates, then the extraction read again for hold
     - the placement estimate read setup +0.028 ns where the extraction reads -0.217 ns, and 11 slew and 14 capacitance pins against 46 and 88; the 57 buffers that it added for setup left the extracted view at -0.217 ns

No estimate can stand beside the extraction in this OpenROAD, and the
placement estimate is too kind to repair by. The stage therefore keeps the
extraction and changes what it adds: no ``sg13g2_buf_1`` in design-rule and
setup repair, margins of 20% on slew and capacitance (10% before), setup
repair allowed to buffer and swap pins (sizing alone before), and up to six
antenna rounds.

4 Clock-tree leaves (trials L4 and L8)
======================================

With no leaf buffer named, the tree builder made all 1,175 leaf buffers of
run G8 ``sg13g2_buf_16``, each driving 20 to 40 fF. Trials L4 and L8 built
the tree on run G8's detailed placement with ``-sink_clustering_buffer``
set to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and ran the global-route stage
after it. The tree's power comes from ``report_power`` at the slow corner
with the default activity on placement estimates; the clock slew from the
worst register clock pin at the typical corner, on the same estimates.

.. list-table:: Table 3. Leaf buffer trials (slow corner unless named)
   :header-rows: 1

   * - Leaf buffer
     - Clock tree power
     - Worst register clock slew, typical
     - ``clk`` skew after repair
     - Setup after the tree
     - Setup at global route
     - Hold at global route, fast
     - Overflow
   * - ``sg13g2_buf_16`` (run G8)
     - 32.1 mW
     - 125 ps [#g8slew]_
     - 0.534 ns
     - -0.316 ns
     - -0.710 ns, TNS -13.1
     - -0.159 ns
     - 0
   * - ``sg13g2_buf_8`` (L8)
     - 24.0 mW
     - 109 ps
     - 0.475 ns
     - -0.020 ns
     - -0.754 ns, TNS -15.4
     - -0.134 ns
     - 0
   * - ``sg13g2_buf_4`` (L4)
     - 19.9 mW
     - 150.2 ps (limit 150)
     - 0.512 ns
     - -0.017 ns
     - -0.788 ns, TNS -16.9
     - -0.107 ns
     - 0

.. [#g8slew] From the Repair Pass record, Table 2.

Insertion delay stayed at about 3.43 to 3.46 ns (mean of the registers),
since the latency balancer still pads every branch to the deepest gated
subtree. ``sg13g2_buf_8`` leaves were taken: they save a quarter of the
tree's power with clock slew well inside the limit, and setup after global
routing moved by 0.04 ns, within what repair recovers. Trial L8's database
is bit for bit the one that run R1 built (the same SHA-256 for
``4_cts.odb``), as runs repeat at a fixed thread count.

5 The ECO stage on run G8 (run E9) and its sign-off (run F5)
============================================================

Run E9 is the ECO stage of commit ``ab190f4`` on run G8's routed database,
as a preview of the clean run R1, which differs from it in the leaf
buffers only. From the stage's log:

.. code-block:: text

   [INFO RSZ-0034] Found 96 slew violations.
   [INFO RSZ-0035] Found 13 fanout violations.
   [INFO RSZ-0036] Found 140 capacitance violations.
   [INFO RSZ-0038] Inserted 181 buffers in 226 nets.
   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove BufferMove SplitLoadMove
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_white_recon/_4743_/Y
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 11 instances.
   [INFO RSZ-0032] Inserted 295 hold buffers.
   ECO: 506 cells new, resized or moved; 1067 nets changed, 589 of them with wires taken up

Setup repair inserted no buffer: every buffering move failed (RSZ-0075),
for the same lack of parasitics. Antenna rounds went from 115 nets to 25,
6, 5, 2 and 0 in five rounds. The stage took 93.5 minutes on a shared
machine.

Run F5 is the sign-off command on run E9's GDS with ``--only
antenna,electrical,slack,clocks,routing``, so it is no sign-off:

.. list-table:: Table 4. Runs F4 and F5 (sign-off command, extracted)
   :header-rows: 1

   * - Item
     - Run F4 (ECO stage of ``0adc225``)
     - Run F5 (ECO stage of ``ab190f4``)
   * - Antenna nets
     - 1 (363 on Metal2)
     - 0; the check fails only because the pending row ``meadowfoam:antenna`` is stale
   * - Slew, slow corner
     - 7 pins, worst 2.666 ns
     - 2 pins, worst 2.537 ns (limit 2.507) at ``u_raw_linebuf/u_lg_even/u_sram/wire2869/A``
   * - Capacitance, slow corner
     - 14 pins, worst 364.7 fF
     - 4 pins, worst ``A_DOUT[30]`` of ``u_merged_linebuf/u_upper_even`` at 75.58 fF (limit 64); ``captured[13]`` at 309.9 fF (limit 300)
   * - Fanout
     - 1 (9)
     - 1 (9, ``wire5940``)
   * - ``func`` setup, slow
     - -0.217 ns, 18 endpoints, TNS 0.884 ns
     - -0.137 ns, 13 endpoints, TNS 0.882 ns, all from ``m_axis_tready``
   * - ``bist`` setup, slow
     - -0.114 ns, 15 endpoints
     - -0.124 ns, 12 endpoints, TNS 0.609 ns

The white-reconstruction path of run F4 (``gradient_1[16]``) now meets.
The ``m_axis_tready`` paths read +0.087 ns in the stage's own view and
-0.137 ns in the sign-off command. The difference is the reference
register of the port budgets: ``at_mean_arrival`` picks the register whose
clock arrival lies nearest the mean, and with both corners loaded it takes
one near both means. In the stage's session that was
``u_raw_linebuf/u_control/stage3_data[5]``, clocked at 3.197 ns at the slow
corner; the sign-off command, which loads one corner at a time, takes one
clocked at 3.397 ns:

.. code-block:: text

   stage (both corners)  3.197  u_raw_linebuf/u_control/stage3_data[5]$_DFF_PN0_/CLK    3.900  7.097 ^ input external delay   0.087 slack (MET)
   run F4, bist, slow    3.397  u_color_recon/gen_divider[0].u_divider/quotient[2]...   3.900  7.297 ^ input external delay  -0.114 slack (VIOLATED)

Every stage of the flow loads both corners, so every port budget has been
timed 0.2 ns too kindly at the slow corner since the tree was built. The
ECO stage now resolves the constraints in one session per corner
(``flow/scripts/port_budgets.tcl``) and reads the setup budgets of the slow
corner and the hold budgets of the fast one; on run E9's database that
view gives the path -0.113 ns. With those budgets the scan enable and the
reset bypass of ``scan_mode``, which no sign-off mode times, read -0.324 and
-0.146 ns, so setup repair now holds both scan controls low, as ``func``
and ``bist`` do. The earlier stages still time the budgets with both
corners loaded; they are not changed in this pass.

6 End-to-end run R1
===================

``make signoff`` ran once from a clean clone of commit ``ab190f4`` with an
empty build folder (flow at 8 threads, detailed routing at 14), beside the
trials of this pass on the same 15 cores. Its clock-tree database is bit
for bit trial L8's, and its detailed placement run G8's (the same SHA-256).

.. list-table:: Table 5. Stage times of run R1
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 124
   * - floorplan to power grid (six stages)
     - 91
   * - global and detailed placement
     - 423
   * - clock trees and repair
     - 537
   * - global route and repair
     - 620
   * - detailed route
     - 1,795
   * - ECO stage (four antenna rounds)
     - 6,469
   * - final database and GDS
     - 106

Global routing ended with no overflow in both passes and detailed routing
with no violation. The ECO stage found 82 slew, 8 fanout and 157
capacitance violations at its 20% margins and inserted 163 buffers in 226
nets; setup repair resized 18 cells and swapped pins on 13, inserted no
buffer (RSZ-0075 on every try) and stopped at -0.015 ns in its own view
(RSZ-0062); hold repair inserted 244 buffers. Antennas went from 134 pins
to 30, 11, 1 and 0 in four rounds. On the stage's second extraction setup
read -0.406 ns and hold -0.047 ns at the fast corner, against -0.221 and
-0.070 ns before it.

The sign-off command's verdict and the own checks, as
``scripts/signoff.sh`` printed them:

.. code-block:: text

   signoff.sh: sign-off command: SIGNOFF FAIL meadowfoam (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record (exit status 1)
   signoff.sh: PASS  reset X
   signoff.sh: PASS  reset X, damaged RTL
   signoff.sh: PASS  scan shift
   signoff.sh: PASS  scan shift, offset clocks
   signoff.sh: FAIL  scan shift, reverse offsets
   signoff.sh: PASS  scan shift, stated reverse skew
   signoff.sh: PASS  scan shift, cut chain
   signoff.sh: PASS  scan shift, enable dropped
   signoff.sh: PASS  netlist MBIST
   signoff.sh: PASS  netlist MBIST, faults
   signoff.sh: PASS  clock report
   signoff.sh: PASS  peak power
   signoff.sh: PASS  peak power, damaged copy
   signoff.sh: PASS  IR drop and density
   signoff.sh: FAIL  IR drop and density, MBIST
   signoff.sh: PASS  IR drop, missing tap
   signoff.sh: PASS  hand-off views
   signoff.sh: PASS  hand-off views, damaged

The whole run took 4 hours 9 minutes (17:00 to 21:09). DRC (862 KLayout
rules), LVS, routing and the clock check pass. The antenna check fails only
on its pending row, which the commit kept: the layout has no net over the
ratio. The own checks ran beside the command and ended before it. The IR
check now passes in the workload case (Metal1 67.2% at (898.45, 1984.50),
against 80.2% at (896.53, 1984.50) in run F4) and fails in
the MBIST case on one connection of 0.010 mA that matches no grid via, as
in run F4; peak power fell from 207.07 to 195.03 mW, the clock tree's share
from 39.69 to 27.73 mW. Slack and electrical stay open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.40564 ns (at least 0), u_mbist_ctrl/active$_DFFE_PN0P_/Q to u_white_linebuf/u_odd/u_sram/u_macro/A_MEN; 36 of 19092 endpoints miss, by 5.469 ns in all
   fail hold/func/slow_1p08V_125C: -0.01366 ns (at least 0), u_merged_linebuf/u_lower_odd/captured[2]$_DFF_PN0_/Q to u_merged_linebuf/u_lower_odd/u_sram/u_macro/A_DIN[34]; 3 of 19073 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.038339 ns (at least 0), u_merged_linebuf/u_upper_odd/u_collar/bist_addr[7]$_DFF_PN0_/Q to u_merged_linebuf/u_upper_odd/u_sram/u_macro/A_BIST_ADDR[7]; 10 of 19073 endpoints miss, by 0.2144 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_merged_linebuf/u_upper_even/u_sram/u_macro/A_DIN[24] 0.6117 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_merged_linebuf/u_upper_even/captured[38]$_DFF_PN0_/Q 321.9 fF (at most 300), u_merged_linebuf/u_upper_even/u_sram/u_macro/A_DOUT[29] 76.33 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_merged_linebuf/u_upper_even/u_sram/wire5940/X 9 (at most 8)

The worst setup path runs from the MBIST sequencer's ``active`` flag to
the white line buffer's ``A_MEN``, and two of its stages came from the ECO
stage's own repair:

.. code-block:: text

     2  139.0092    0.2337    0.2972    4.0276 ^ fanout6541/X (sg13g2_buf_4)
     3  344.4364    0.2681    0.3643    4.3920 ^ wire6542/X (sg13g2_buf_8)
    14  552.1450    1.7525    1.2608    5.6527 ^ fanout9206/X (sg13g2_buf_2)
     6  191.3231    1.2081    1.2818    6.9345 ^ fanout6514/X (sg13g2_buf_1)
     1  123.8128    1.6121    1.3038   10.3794 ^ u_white_linebuf/u_control/_1153_/Y (sg13g2_a21oi_1)

``fanout9206`` is one of the stage's new buffers. It drives 552 fF through
14 loads at 1.75 ns of slew, within its Liberty limits, and was sized when
its net had no wire. Keeping ``sg13g2_buf_1`` out and raising the margins
did not stop this: the margins apply to what the resizer can see, and it
sees no wire on a net that it has just made. The hold misses lie at macro
data and BIST address inputs, where hold buffers of the stage meet routed
wire that their sizing did not see either.

7 Port budgets one corner at a time (run E10) and its sign-off (run F6)
=======================================================================

Run E10 is the ECO stage of commit ``c614c27`` on run R1's routed
database, in a scratch folder: the same stage as in run R1 but with the
port budgets resolved one corner at a time and setup repaired with both
scan controls held low (section 5). It is what a clean run of the latest
commit builds after detailed routing (commit ``ffb6c5a`` changes how the
Liberty files are read, not what). From its log:

.. code-block:: text

   Port budgets: 998 lines, 271 hold budgets from the fast corner
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 14 instances.
   [INFO RSZ-0032] Inserted 245 hold buffers.
   ECO: 436 cells new, resized or moved; 940 nets changed, 530 of them with wires taken up

Antennas went from 129 pins to 23, 3, 1 and 0 in four rounds. Run F6 is the
sign-off command on run E10's GDS with ``--only
antenna,electrical,slack,clocks,routing`` and the pending list of this
pass, so it is no sign-off:

.. list-table:: Table 6. Runs R1 and F6 (sign-off command, extracted)
   :header-rows: 1

   * - Item
     - Run R1 (ECO stage of ``ab190f4``)
     - Run F6 (ECO stage of ``c614c27``, run E10)
   * - Antenna nets
     - 0 (fails on the stale pending row)
     - 0, passes
   * - ``func`` setup, slow
     - -0.406 ns, 36 endpoints, TNS 5.469 ns
     - -0.411 ns, 35 endpoints, TNS 5.349 ns; the same path from ``u_mbist_ctrl/active`` to ``A_MEN``, through the same ``fanout9206`` (``sg13g2_buf_2``, 556 fF)
   * - ``func`` hold
     - -0.014 slow, -0.029 typical, -0.038 fast (10 endpoints)
     - -0.114 slow, -0.078 typical, -0.062 fast (8 endpoints), at ``A_DIN[55]`` of ``u_merged_linebuf/u_lower_even``
   * - ``bist`` setup and hold
     - setup met; hold -0.006 typical, -0.038 fast
     - met
   * - Slew, slow
     - 1 pin, 0.612 ns (``A_DIN[24]``, limit 0.595)
     - 1 pin, 0.604 ns (the same pin)
   * - Capacitance, slow
     - 6 pins, worst 321.9 fF; ``A_DOUT[29]`` 76.3 fF
     - 7 pins, worst ``A_DOUT[29]`` 79.15 fF (limit 64)
   * - Fanout
     - 1 (9)
     - 1 (9)
   * - Clocks, routing
     - pass
     - pass

Resolving the port budgets one corner at a time did not change the result:
the worst paths of run R1 are not port paths, and the stage's own buffers
and hold buffers decide them. Both runs end with the same classes open.

8 The stricter antenna deck
===========================

The sign-off command's antenna check and the kit's deck count a diode on
any part of a net, so a gate whose net reaches its diode only through a
higher metal passes them, although the lower metal charges the gate before
that metal is made. ``scripts/antenna_strict.py`` writes a copy of the
kit's ``antenna.drc`` in which no net counts as having a diode and the ratio
of a layer is waived only by a diode joined on that net itself, runs it on
the final GDS with KLayout and lists every gate over a ratio limit. Each
substitution must find its text in the installed deck, and a missing
report, a report without the 13 ratio rules, a marker without a ratio, a
KLayout error or a run over 90 minutes fail the check. The SRAM's LEF gives
every input pin an ``ANTENNAGATEAREA`` and ``ANTENNAMAXAREACAR``, so the
flow's ``check_antennas`` already counts the macro inputs; this check
covers the diodes' joins.

.. list-table:: Table 8. Stricter antenna deck
   :header-rows: 1

   * - GDS
     - Result
     - Time
   * - run F4 (layout of ``0adc225``)
     - FAIL, 4 gates on 2 nets: ``merge_cfg[95]`` at ``u_white_recon/_8337_`` (two gates at (195.05, 1811.34) and (195.31, 1813.07)), cumulative ratio 364.0 on Metal2 (the net the sign-off command also flagged); one net with two gates at (1582.02, 706.99) and (1582.02, 709.01), 204.9 to Metal3 and 205.6 to Metal4 and above
     - 34 min
   * - run F4 with its 557 diodes taken out (``make check-antenna-strict-fault``)
     - FAIL, as required: 217 gates over a limit
     - 38 min
   * - run R1 (layout of ``ab190f4``), by hand, since run R1's commit predates the check
     - FAIL, 4 gates on 2 nets, all inside SRAMs: inputs of ``u_merged_linebuf/u_lower_even`` (gates at (1205.10, 1219.54) and (1205.10, 1221.14)) at 204.3 and of ``u_merged_linebuf/u_upper_even`` (at (1354.30, 1352.45) and (1354.30, 1354.05)) at 208.7, both cumulative to Metal3; the flow's ``check_antennas`` passes them on the LEF's gate areas
     - 39 min, beside run R1's sign-off

The first run of the fault variant stopped on saving its report, since
KLayout took the relative report path from the deck's folder; it failed,
as a crash must, but on no gate, so the path is now absolute and the fault
run was repeated (the second row).

9 What stays open and what comes next
=====================================

- Slack and electrical (run R1). The ECO stage adds buffers and hold
  buffers whose nets it cannot measure, and its setup repair cannot buffer.
  A second round in the same stage, after its own extraction, that only
  resizes the cells the first round added (``fanout9206`` from
  ``sg13g2_buf_2`` to a size that drives 552 fF) and the hold buffers at
  the macro inputs, needs no new net and so no estimate. It has not been
  tried.
- Port budgets in the stages before the ECO stage are still timed with both
  corners loaded, 0.2 ns kinder than the sign-off command at the slow
  corner (section 5).
- The stricter antenna deck finds two SRAM input nets at 204.3 and 208.7
  (section 8); a diode beside each SRAM input that the deck flags, or a
  ratio margin on the macro pins in the flow's repair, would cover them.
- The own IR check's MBIST case stops on one connection of 0.010 mA at an
  ``sg13g2_inv_1``'s VDD pin that matches no grid via (run R1; 0.014 mA at
  the same cell in run F4). The check fails rather than judge it; the
  connection's origin in the power-grid model was not traced.
- The ``clk`` tree's insertion delay (3.33 ns) and skew (0.466 ns) against
  the aim of 2.5 and 0.4 ns; only the leaves were rebuilt.
- The end-to-end run R1 was made from a commit whose pending list still
  named the antenna check, so it could not give SIGNOFF PASS whatever its
  layout. The list now names what runs R1 and F6 leave open. The layout of
  a clean run of the latest commit is run R1's up to detailed routing (runs
  repeat exactly at a fixed thread count) and run E10's after it; that run
  was not made in this pass.

