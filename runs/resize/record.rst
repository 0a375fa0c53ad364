.. =============================================================================
.. record.rst
.. Trials E11 to E14, runs F8 to F10 and R2, the resize pass
.. =============================================================================

#####################################################
Trials E11 to E14, runs F8 to F10 and R2: Resize Pass
#####################################################

1 Result
========

Run R2 gives ``SIGNOFF PASS meadowfoam: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`` on commit ``3d68c14``, recorded in
``runs/signoff.csv``. Setup is +0.153 ns at the slow corner in ``func``,
hold +0.023 ns at the fast corner, no pin is over a slew, capacitance or
fanout limit, no net over the antenna ratio, DRC (862 rules) is clean and
LVS matches. Two new stages after the ECO stage made the difference: a
second repair round on the ECO stage's own extraction that sizes rather
than buffers (``5_4_resize``, trials E11 to E13), and a last design-rule
pass after its routing (``5_5_touch``, trial E14). The own checks pass as
in run R1, the IR check now in the MBIST case too, and the scan shift with
``tck`` half a period late still fails, as listed. Run R2 was made in one
build folder in three goes, each restarting from the stage whose inputs
had changed; a single run from an empty folder and ``signoff run
--release`` were not made, so release 1.0 is not yet released.

.. figure:: layout.png
   :width: 60%

   Routed layout of run R2 (``scripts/layout_image.py`` on its GDS).

2 What changed
==============

.. list-table:: Table 1. Changes of this pass, each with the report line that called for it
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``7d67b16``
     - stage ``5_4_resize``: a second repair round on the ECO stage's routed database, on its own extraction; both rounds share ``flow/scripts/eco_common.tcl``
     - run F6: ``func`` setup -0.411 ns through ``fanout9206``, an ``sg13g2_buf_2`` that the ECO stage added and sized for a net with no wire, and hold -0.114 ns where its hold buffers met routed wire (section 3)
   * - ``7d67b16``
     - the own IR check searches every bucket within 5 um for a grid via
     - run R1's MBIST case stopped on a connection 0.44 um from the rail's via stack, across the edge of a 50 um bucket (section 7)
   * - ``7d67b16``
     - the stricter antenna check lists every gate over 200 and fails on one above 220
     - the sign-off command's notes on closing (ihp-sg13g2) let a ratio up to 220 stand on this deck (section 8)
   * - ``fd91dd5``
     - the second round repairs design rules by sizing the driver up, with an ``sg13g2_buf_8`` only beside an SRAM output or ahead of the far loads of a net over the fanout limit; setup by sizing and pin swaps alone
     - trial E11: the ECO stage's design repair, run again, added 43 buffers sized for no wire, and ``func`` setup fell to -1.104 ns (section 3)
   * - ``bf1d1c1``
     - second round: setup margin 0.2 ns, and an ``sg13g2_buf_4`` beside each driver on a path under 0.25 ns that has no larger size and drives over 30 fF at over 0.4 ns of slew
     - trial E12 (run F8): the routed result read 0.19 ns below the repaired view, -0.124 ns at ``u_white_recon/gradient_1[16]``, behind an ``sg13g2_xnor2_1`` driving 57 fF (section 4)
   * - ``3d68c14``
     - stage ``5_5_touch``: design rules once more on the second round's routed and extracted database; pending list without the slack and electrical rows
     - trial E13 (run F9): slack passes, and one flip-flop that the round did not touch reads 301.5 fF (limit 300) after its routing (section 5)

3 A second repair round (trials E11 and E12)
============================================

The ECO stage repairs on extracted parasitics, but a net that its own
repair creates has none until it is routed, so the resizer sizes its driver
for no wire (trial E8 of the Release Pass). Run F6 showed the cost: the
worst ``func`` path ran through ``fanout9206``, an ``sg13g2_buf_2`` that the
stage's design repair had added, driving 556 fF at 1.77 ns of slew, and hold
buffers at the macro inputs met wire that they had not seen. A second round
on the stage's own routed and extracted database measures every net,
the first round's included. Each trial below ran on run E10's ECO database,
which is bit for bit what a clean build of this pass's commits makes (run
R2's ``5_3_eco.odb`` has the same SHA-256), in a scratch folder.

Trial E11 (commit ``7d67b16``) ran the ECO stage's own repairs again: design
repair with its margins, setup repair by sizing and pin swaps, hold repair.

.. code-block:: text

   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0035] Found 23 fanout violations.
   [INFO RSZ-0036] Found 59 capacitance violations.
   [INFO RSZ-0038] Inserted 43 buffers in 97 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 8 instances.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   ECO: 95 cells new, resized or moved; 196 nets changed, 103 of them with wires taken up

Setup repair had sized ``fanout9206`` up to ``sg13g2_buf_4`` and read
+0.069 ns, but design repair had split its net behind two new
``sg13g2_buf_2``, again sized for no wire. Routed and extracted, ``func``
setup read -1.104 ns at the slow corner (both scan controls low):

.. code-block:: text

     1    0.004    0.047    0.292    4.685 ^ fanout9206/X (sg13g2_buf_4)
     7    0.455    1.447    0.986    5.671 ^ fanout9606/X (sg13g2_buf_2)
     9    0.249    0.796    1.208    6.879 ^ fanout9605/X (sg13g2_buf_2)
                                   -1.104   slack (VIOLATED)    u_stream_in/row[4]

A round that adds blind buffers only moves the problem, so the round was
rewritten to add as few nets as it can (commit ``fd91dd5``): every pin over
a slew, capacitance or fanout limit has its driver sized up; only a driver
with no larger size that is an SRAM output gets an ``sg13g2_buf_8`` beside
its pin, and a net over the fanout limit (antenna diodes not counted, as the
sign-off command counts it) is split with an ``sg13g2_buf_8`` ahead of its
farthest loads. Setup is repaired by sizing and pin swaps alone, hold as in
the ECO stage. Trial E12 ran it:

.. code-block:: text

   Design rules, pass 1: 32 pins over a limit
     capacitance at u_axil_regs/cfg_live[109]$_DFFE_PN0P_/Q: ... sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     capacitance at u_merged_linebuf/u_lower_even/captured[13]$_DFF_PN0_/Q: ... sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     capacitance at u_merged_linebuf/u_lower_even/u_sram/u_macro/A_DOUT[26]: macro output, all loads behind pin_buffer_0
     ... A_DOUT[21], [23], [28] and [29] of u_merged_linebuf/u_upper_even likewise
     fanout at u_merged_linebuf/u_upper_even/u_sram/wire5940/X: 9 loads, 2 behind split_buffer_5
     slew at u_merged_linebuf/u_upper_even/u_sram/u_macro/A_DIN[24]: .../wire3048 sg13g2_buf_1 -> sg13g2_buf_2
   Design rules: 3 cells sized up, 6 buffers added
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 8 instances.
   [INFO RSZ-0032] Inserted 49 hold buffers.
   ECO: 60 cells new, resized or moved; 145 nets changed, 90 of them with wires taken up

The other 23 pins of the first pass were fanout counts that only antenna
diodes raise over 8, and one clock net; they are left. Antennas went from 5
nets to 0, and the round took 36 minutes. Run F8 is the sign-off command on
trial E12's GDS with ``--only antenna,electrical,slack,clocks,routing``:
antenna, clocks and routing pass, electrical fails only because its pending
row had nothing left under it, and one ``func`` endpoint misses setup:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12414 ns (at least 0), u_white_recon/u_window/out_win[305]$_DFF_PN0_/Q to u_white_recon/gradient_1[16]$_DFF_PN0_/D; 1 of 19092 endpoints miss

4 Setup margin of the second round (trial E13, run F9)
======================================================

The round's own view read +0.069 ns after setup repair, and the routed
result -0.124 ns. The same path in the round's input read -0.059 ns; it lost
0.065 ns at the cells that the repair swapped and resized (``_4743_`` to
``_4761_``, ``_5228_``), whose nets are routed again, and the rest was the
repair's view of other paths. Its last stage is run F4's
``sg13g2_xnor2_1``, which has no larger size, driving 57 fF to its
flip-flop at 0.757 ns of slew, which costs the flip-flop 0.52 ns of setup
time:

.. code-block:: text

     1   57.1803    0.7569    0.6280   11.3435 ^ u_white_recon/_5248_/Y (sg13g2_xnor2_1)
                    0.7571    0.0102   11.3537 ^ u_white_recon/gradient_1[16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                             -0.5218   11.2296   library setup time

Commit ``bf1d1c1`` sets the round's setup margin to 0.2 ns and, on every path
still under 0.25 ns after setup repair, puts an ``sg13g2_buf_4`` beside each
driver that has no larger size and drives over 30 fF at over 0.4 ns of
slew, ahead of all its loads. Trial E13 ran it: setup repair resized 3 cells
and swapped pins on 15 to +0.204 ns in its view, one buffer went in
(``Setup: u_white_recon/_5248_/Y (sg13g2_xnor2_1) drives 1 loads through
path_buffer_0``), hold repair inserted 49 buffers, and the round took 27
minutes. Run F9 (the same ``--only`` set) on trial E13's GDS:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.1534 ns (at least 0), u_white_recon/u_window/out_win[321]$_DFF_PN0_/Q to u_white_recon/gradient_1[177]$_DFF_PN0_/D
   pass hold/func/fast_1p32V_m40C: 0.0234 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_merged_linebuf/u_lower_even/captured[61]$_DFF_PN0_/Q 301.5 fF (at most 300)
   fail pending/*: nothing fails under the pending row meadowfoam:slack: remove the row

5 Design rules after the round's routing (trial E14, run F10)
=============================================================

``captured[61]`` of ``u_merged_linebuf/u_lower_even`` has the same five loads
and its antenna diode before and after the round, which did not touch it; it
read under 270 fF before (it is not among the pins over 270 fF when the limit
is tightened to that) and 301.5 fF after, so the router rerouted its wire
around the round's changes. A design-rule pass before routing cannot see
that. Stage ``5_5_touch`` (commit ``3d68c14``) extracts the round's routed
database and applies the round's design-rule moves to what is still over a
limit, then routes the changed cells' nets again; with nothing over a limit
it writes the database back unchanged. Trial E14 ran it on trial E13's
database:

.. code-block:: text

   Design rules, pass 1: 24 pins over a limit
     capacitance at u_merged_linebuf/u_lower_even/captured[61]$_DFF_PN0_/Q: ... sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   Design rules, pass 2: 23 pins over a limit
   Design rules: 1 cells sized up, 0 buffers added

The stage routed the one changed cell's nets again (10 minutes, no antenna
net left). Run F10 is the sign-off command on trial E14's GDS with ``--only
antenna,electrical,slack``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 103 s
   PASS  electrical   28 of 28 items passed, 258 s
   PASS  slack        63 of 63 items passed, 259 s
   figures: period_ns=8.695 setup_slack_ns=0.1534 hold_slack_ns=0.023368

``func`` setup is +0.153 ns at the slow corner, ``bist`` +0.165 ns, ``shift``
+0.349 ns; hold is +0.023 ns at the fast corner in ``func`` and ``bist``
(``A_BIST_REN`` of ``u_raw_linebuf/u_lg_odd``). The tightest design-rule
figures are ``A_DOUT[30]`` of ``u_merged_linebuf/u_upper_even`` at 63.82 fF
(limit 64) and 2.476 ns of slew at ``u_raw_linebuf/u_hg_odd/u_sram/wire2920/A``
(limit 2.507).

6 Run R2
========

Run R2 is ``make gds`` and ``make signoff`` in one clone and one build
folder, started from empty. Each restart was ``make`` itself, which redid
only the stages whose inputs had changed:

.. list-table:: Table 2. The three goes of run R2
   :header-rows: 1

   * - Commit
     - Command
     - Stages run
     - Time
   * - ``7d67b16``
     - ``make gds`` from an empty build folder
     - synthesis to the ECO stage (stopped when stage ``5_4_resize`` started, since its script had changed)
     - 2 h 43 min (ECO stage 6,306 s, detailed route 1,521 s)
   * - ``bf1d1c1``
     - ``make gds``
     - ``5_4_resize`` (1,369 s), final database and GDS
     - 26 min
   * - ``3d68c14``
     - ``make signoff``
     - ``5_5_touch`` (605 s), final database (111 s) and GDS, then the sign-off command with ``--record`` and the own checks beside it
     - 1 h 36 min to the sign-off verdict (01:11 to 02:47); the own checks ran on after it

Run R2's ``5_2_route.odb`` has the SHA-256 of run R1's, its ``5_3_eco.odb``
that of run E10's, its ``5_4_resize.odb`` that of trial E13's, its
``5_5_touch.odb`` that of trial E14's, and its final DEF is byte for byte
trial E14's. The stages repeat exactly at their pinned thread counts, so
the refactoring of ``eco.tcl`` onto ``eco_common.tcl`` (commit ``7d67b16``)
left the ECO stage's database unchanged.

The sign-off command's verdict:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 282 s
   PASS  electrical   28 of 28 items passed, 421 s
   PASS  slack        63 of 63 items passed, 497 s
   PASS  clocks       33 of 33 items passed, 734 s
   PASS  routing      6 of 6 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1249 s
   PASS  lvs          10 of 10 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 4666 s
   figures: ... synth_cells=53717 ... power_mw=180.53 period_ns=8.695 setup_slack_ns=0.1534 hold_slack_ns=0.023368 timed_endpoints=75414 exceptions=14 excepted_endpoints=541 ...
   SIGNOFF PASS meadowfoam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The command found no lock to compare with from the run's folder, and the
configuration freezes nothing and lists no rebuilt view, hardened block or
fault run; the record check wrote its 17 figures to ``runs/signoff.csv``
without comparing them. Setup is +0.153 ns in ``func``, +0.165 ns in
``bist`` and +0.349 ns in ``shift`` at the slow corner; hold +0.023 ns at
the fast corner (``func`` and ``bist``), +0.070 ns typical and +0.126 ns
slow. The drop for the command is 9.01 mV on VSS (0.75%, limit 1.6%) and
8.13 mV on VDD at 180.5 mW; ``clk`` skew 0.460 ns in its reading.

The own checks, beside the command:

.. list-table:: Table 3. Own checks of run R2
   :header-rows: 1

   * - Check
     - Result
   * - reset X, and its damaged copy
     - pass; the damaged copy fails (188 unknown samples)
   * - scan shift, and the cut-chain and dropped-enable copies
     - pass on all eight chains (1,101 and 1,102 flip-flops); both copies fail
   * - scan shift with offset clock ports, and at the stated reverse skew
     - pass
   * - scan shift with ``tck`` half a period late (listed)
     - fails: chain 0 shifts 1,101 of 1,102
   * - netlist MBIST, and with planted faults
     - pass on all ten macros; the faults set exactly bits 1000100001
   * - clock report
     - ``clk`` 3.333 ns mean, 0.542 ns spread; ``axil_aclk`` 3.442 and 0.023 ns; ``tck`` 0.600 and 0.041 ns (slow corner)
   * - peak power, and its renamed copy
     - workload 195.06 mW (clock 27.73 mW), MBIST 143.35 mW; the copy fails on 57.9% activity
   * - IR drop and density at 1.25 times peak, workload and MBIST, and without the middle tap
     - pass in both cases (10.24 and 11.41 mV; 6.21 and 6.96 mV; Metal1 67.2% and 36.2% at most); the copy fails on its missing tap
   * - hand-off views, and a damaged view
     - pass, 10 views; the damaged view fails
   * - stricter antenna deck, and the copy without diodes
     - pass: 10 gates on 5 nets over 200 (200.3 to 210.1), none above 220; the copy without its 651 diodes fails with 229 gates above 220. These two ran in clean clones of ``3d68c14`` on run R2's GDS beside run R2, which ran them last and had not finished them when this record was written

The IR check's MBIST case, which failed in run R1 on a connection that
matched no grid via, passes (section 7). Its maps at 1.25 times each peak,
drop on a scale of 24 mV and density on a scale of 70% of the DC limit
(VDD left, VSS right), are ``ir_map_workload.png``,
``current_density_workload.png``, ``ir_map_mbist.png`` and
``current_density_mbist.png`` beside this record. The ``clk`` spread grew from 0.466
to 0.542 ns against run R1: the repair rounds route again every net of a
resized flip-flop, its clock leaf net included.

7 The own IR check's unmatched connection
=========================================

Run R1's MBIST case stopped on a Metal1-Metal2 connection of 0.010 mA at
(779.98, 849.84) on the VDD pin of an ``sg13g2_inv_1``. The database holds a
VDD via stack there (``via1_2_4000_440_1_10_410_410`` at x 778.09 to 782.07,
y 850.28 to 850.72 um): the analysis puts the node of the pin's connection
0.44 um below the via, and the check's search for the nearest via (within
5 um) read only the 50 um bucket of the node, while the via lies in the next
one (y 850). The check now reads every bucket within the search distance.
On run R1's database the MBIST case then passes: drop 6.21 mV VDD and
6.97 mV VSS, highest density Metal1 36.2% (VDD) and 26.8% (VSS), every
other layer under 19%. The missing-tap fault copy still fails the check.

8 The stricter antenna deck's bar
=================================

The sign-off command's notes on closing for this kit give 220 as the ratio
that may stand on the stricter deck (against the limit of 200), since the
deck counts no diode joined through a higher metal. The check now lists
every gate over 200 and fails on a gate above 220. Re-read with ``--judge``:
run R1's report has 4 gates over 200 and none above 220 (pass); run F4's has
2 above 220 (``merge_cfg[95]``, 364.0; fail); the fault copy without diodes
has 192 gates above 220 of 217 over 200 (fail, as required).

9 What stays open and what comes next
=====================================

- A release run: ``make signoff`` once from a clean checkout of one commit
  with an empty build folder, then ``signoff run --release``. Run R2 was
  made in three goes in one build folder (section 6); its databases match
  what a clean build of ``3d68c14`` makes, stage by stage, but that single
  run was not made.
- Commit ``3d68c14`` did not list ``flow/scripts/eco_common.tcl`` among the
  ECO stage's inputs, although ``eco.tcl`` sources it from ``7d67b16`` on;
  the list is corrected after run R2, so ``make`` on a folder built by an
  earlier commit reruns the ECO stage once.
- ``flow/scripts/eco_sizing.tcl`` and ``eco_touch.tcl`` copy the second
  round's design-rule procedures and loop, so that the second round's
  script, and with it its database, stayed unchanged during run R2. The
  second round should source them when it is next rebuilt.
- Clock tree: ``clk`` insertion 3.33 ns and skew 0.542 ns among the
  registers at the slow corner (own clock report), against the aim of 2.5
  and 0.4 ns; run R1 read 0.466 ns. The repair rounds take up the wires of
  every net on a resized or moved cell, clock leaf nets of resized
  flip-flops included, and route them again.
- Margins at sign-off are thin: ``A_DOUT[30]`` of
  ``u_merged_linebuf/u_upper_even`` at 63.82 fF (limit 64), hold +0.023 ns
  at the fast corner. The round's design-rule pass uses the exact limits.
- The earlier flow stages still time the port budgets with both corners
  loaded.
- The scan shift with ``tck`` half a period late, the ``long_line`` test
  and the integration notes' estimates are unchanged (README, Open).

