.. =============================================================================
.. record.rst
.. Run R3, trials K1, E15 and E16 and run F11, release 1.0
.. =============================================================================

####################################################
Run R3, Trials K1, E15 and E16, Run F11: Release 1.0
####################################################

1 Result
========

Run R3, the release run of release 1.0, is ``make signoff`` once from a
clean clone of commit ``d6f9823`` with an empty build folder. The sign-off
command gives ``SIGNOFF FAIL meadowfoam (not signed off)``: 28 checks pass,
the lock check among them, and electrical fails on one net over the slew
limit (3.005 ns at ``u_raw_linebuf/u_lg_even/u_sram/wire2869/A``, driven by
``u_raw_linebuf/u_control/_1626_``, an ``sg13g2_o21ai_1``; limit 2.507 ns)
and one flip-flop output over the capacitance limit
(``u_merged_linebuf/u_lower_even/captured[29]``, 301.1 fF; limit 300 fF).
``signoff run --release`` was therefore not run, and release 1.0 is not
signed off.

Run R3 did not repeat run R2 (commit ``3d68c14``, SIGNOFF PASS), although
nothing that ``make signoff`` builds changed between them: the two runs part
at the clock-tree stage (section 3). Trial E15 and its partial sign-off F11,
on run R3's ECO database, show the slew mended by commit ``1c6623a``
(setup +0.035 ns, hold +0.033 ns), while ``captured[29]`` stays at 301 fF
(section 5); trial E16, a 5% design-rule margin, was stopped. Trial K1 is
the third attempt at the clock tree's aim and leaves the tree as it was
(section 7).

The machine that ran run R3 was replaced before this record was written,
while the last own check was running. The figures here were read from the
run's reports while they existed and written into the session's notes; the
build folder, its logs and databases are gone, and the run has no end time
or exit status on record.

.. figure:: layout.png
   :width: 60%

   Routed layout of run R3 (``scripts/layout_image.py`` on its GDS).

2 What the run built
====================

Run R3 is ``make signoff`` once, from a clean clone of commit ``d6f9823``
with an empty build folder, on the machine's 15 cores with the flow's
thread counts as committed (8, and 14 in detailed routing). Commit
``d6f9823`` changes nothing in the flow or the checks against run R2's
commit ``3d68c14`` but the ECO stage's list of inputs (``eco_common.tcl``,
which that stage already sourced); its other changes are documents. The
clone lay beside the project's locked files, so the sign-off command's lock
check ran. The documents of this record, the two reports of section 8 and
trial K1's script came after the run, in later commits; they do not touch
what ``make signoff`` builds or checks.

.. list-table:: Table 1. Stage times of run R3 (``stage time`` of each log)
   :header-rows: 1

   * - Stage
     - Time
     - Database against run R2's
   * - synthesis to power grid (``1_synth`` to ``2_6_pdn``)
     - 329 s
     - same SHA-256 from ``2_1_floorplan`` to ``2_6_pdn``
   * - global and detailed placement
     - 745 s
     - same SHA-256
   * - ``4_cts``
     - 814 s
     - differs (section 3)
   * - ``5_1_groute``
     - 871 s
     - differs
   * - ``5_2_route``
     - 1,719 s
     - differs
   * - ``5_3_eco``
     - 4,145 s
     - differs
   * - ``5_4_resize``
     - 1,198 s
     - differs
   * - ``5_5_touch``
     - 1,705 s
     - differs
   * - ``6_final`` and GDS
     - about 3 minutes
     - differs

The stages took 3 hours 14 minutes to the final database; the GDS was
written 3 hours 14 minutes after the run started, and the sign-off command
and the own checks then ran side by side (section 4). Trial K1 (section 7)
ran beside the placement stages, and trials E15 and E16 (section 5) beside
``5_5_touch`` and the sign-off, which lengthened that stage against run
R2's 605 s.

3 A run that did not repeat run R2
==================================

Runs R1 and R2 made the same detailed-route database, byte for byte, and
run R2's later stages repeated trials E10, E13 and E14. Run R3's databases
equal run R2's up to detailed placement (``3_2_detail.odb``) and differ from
the tree stage on. The tree stage ends with ``optimize_mirroring``, which
mirrored 29,000 cells in run R1, 28,999 in run R2 and 28,998 in run R3, at
the same thread count and from the same placement:

.. code-block:: text

   run R2  [INFO DPL-0020] Mirrored 28999 instances
   run R3  [INFO DPL-0020] Mirrored 28998 instances

In runs R1 and R2 the global-route stage came to the same database all the
same; in run R3 it did not (90 hold endpoints repaired in run R2, 114 in run
R3, and 0 overflow in both), so every later stage of run R3 worked on a
layout of its own. The stages therefore repeat exactly only from a stage
whose input database is the same, and the tree stage does not always give
the same database. Run R3 is a second, independent draw of the flow from
placement on, and its figures differ from run R2's accordingly (section 4).

4 Sign-off of run R3
====================

The sign-off command ran with ``--record`` beside the own checks. Its
verdict:

.. code-block:: text

   SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check but electrical passes (section 5). The lock check ran, since
the clone lay beside the project's locked files, and passed. Table 2 gives
the main figures against run R2's.

.. list-table:: Table 2. Run R3 against run R2 (sign-off command unless named)
   :header-rows: 1

   * - Figure
     - Run R2 (``3d68c14``)
     - Run R3 (``d6f9823``)
   * - Verdict
     - SIGNOFF PASS, 28 passed (lock not applicable)
     - SIGNOFF FAIL, 28 passed (lock included); electrical fails
   * - Setup, slow corner, ``func`` / ``bist`` / ``shift``
     - +0.153 / +0.165 / +0.349 ns
     - +0.035 / +0.035 / +0.332 ns
   * - Hold, fast / typical / slow corner
     - +0.023 / +0.070 / +0.126 ns
     - +0.033 / +0.053 / +0.094 ns
   * - Slew, capacitance and fanout
     - none over
     - 2 slew pins on one net (3.005 ns), 1 capacitance pin (301.1 fF)
   * - DRC, LVS, routing, antenna
     - pass
     - pass
   * - Placed cells, utilization
     - 62,210, 56.3%
     - 62,097, 56.3%
   * - Wire length, vias
     - 4,271,672 um, 449,313
     - 4,276,015 um, 448,418
   * - Power at the workload's activity (sign-off basis)
     - 180.53 mW
     - 180.50 mW
   * - Drop on that basis, ``VSS`` / ``VDD``
     - 9.01 / 8.13 mV
     - 9.01 / 8.13 mV
   * - Peak power, workload / MBIST (``make peak-power``)
     - 195.06 / 143.35 mW
     - 195.03 / 143.34 mW
   * - Drop at 1.25 times peak, workload, ``VDD`` / ``VSS`` (``make ir-check``)
     - 10.24 / 11.41 mV
     - 10.23 / 11.41 mV
   * - ``clk`` insertion and skew, slow (``make clock-report``)
     - 3.333 / 0.542 ns
     - 3.341 / 0.849 ns
   * - Stage ``5_3_eco``, own view after repair, slow setup / fast hold
     - -0.411 / -0.070 ns
     - -0.657 / -0.039 ns
   * - Stage ``5_4_resize``, own view, slow setup with scan controls low
     - +0.204 ns
     - +0.206 ns

5 The electrical miss (trial E15, run F11)
==========================================

Run R3's sign-off fails on two nets, the same in every mode at the slow
corner:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 510 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_raw_linebuf/u_lg_even/u_sram/wire2869/A 3.005 ns (at most 2.507), u_raw_linebuf/u_control/_1626_/Y 3.002 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_merged_linebuf/u_lower_even/captured[29]$_DFF_PN0_/Q 301.1 fF (at most 300)

The slew is on the net of ``u_raw_linebuf/u_control/_1626_``, an
``sg13g2_o21ai_1``, which drives a repeater of the ECO stage
(``wire2869``) at the far end of its wire. The ECO stage left it at 3.01 ns
and both later rounds found it and left it, because their design-rule pass
sized a driver up or buffered an SRAM output, and a logic cell with no
larger size fell between the two:

.. code-block:: text

   5_4_resize:   slew at u_raw_linebuf/u_control/_1626_/Y: sg13g2_o21ai_1 has no larger size, left
   5_5_touch:    slew at u_raw_linebuf/u_control/_1626_/Y: sg13g2_o21ai_1 has no larger size, left

The capacitance is on a capture flip-flop that stage ``5_5_touch`` did not
touch: it was under the limit when the stage started and 301.1 fF after the
stage had routed its two changes (an ``sg13g2_buf_8`` at ``A_DOUT[18]`` of
``u_merged_linebuf/u_upper_even`` and a resized ``fanout6659``) again, as
``captured[61]`` went to 301.5 fF after the second round's routing in trial
E13 (Resize Pass record, section 5). Both repair rounds judge a pin at the
exact limit, so a net just under it can end just over it once its
neighbours are rerouted.

Commit ``1c6623a`` gives both rounds one design-rule pass
(``fix_design_rules`` in ``flow/scripts/eco_sizing.tcl``, which the second
round had kept as a copy so that run R2's database stayed valid), and that
pass now puts an ``sg13g2_buf_8`` beside a logic driver that has no larger
size and is over the slew limit, as it did beside an SRAM output. A buffer
added by the same pass is not judged again, since its net has no wire yet.

Trial E15 ran stages ``5_4_resize`` and ``5_5_touch`` so on run R3's ECO
database (``5_3_eco.odb``), then the final stage and the GDS; run F11 is the
sign-off command on its GDS with ``--only antenna,electrical,slack``:

.. code-block:: text

   5_4_resize:   slew at u_raw_linebuf/u_control/_1626_/Y: sg13g2_o21ai_1 has no larger size, all loads behind drive_buffer_8
   F11:  PASS  antenna      1 of 1 items passed
         FAIL  electrical   25 of 28 items passed
                 fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_merged_linebuf/u_lower_even/captured[29]$_DFF_PN0_/Q 301 fF (at most 300)
         PASS  slack        63 of 63 items passed
         figures: period_ns=8.695 setup_slack_ns=0.034827 hold_slack_ns=0.032898

The slew is gone; ``captured[29]`` went over the limit again, since stage
``5_5_touch`` made the same two changes as in run R3 and routed them again.
Setup is +0.035 ns in ``func`` and ``bist`` at the slow corner and hold
+0.033 ns at the fast corner. The trial's first go sized the buffer just
added up to ``sg13g2_buf_16``, because the pass's list of pins, taken at
its start, named that buffer's far load; it was stopped after the second
round's design-rule pass and run again with the rule that a buffer of the
same pass is not judged again.

Trial E16 ran stage ``5_5_touch`` on trial E15's second-round database with
every pin judged 5% inside the library's default limits (285 fF and 2.38 ns,
set for the session in the SDC). Its first pass found 138 pins over those
bars; it sized up 143 cells and added 118 buffers, 117 of them beside
capture and configuration flip-flops (``sg13g2_sdfrbpq_2``, the largest scan
flip-flop) at 285 to 300 fF. A buffer beside the driver takes the whole load
and has the same 300 fF limit, so those buffers mend nothing; the trial was
stopped during its routing, and the margin was not kept. The pass now leaves
a logic cell with no larger size over the capacitance limit, as before, and
the class stays open: such a net needs its loads split, with a buffer at the
far loads. A rerun of ``5_5_touch`` with the committed pass on trial E15's
database made the same two changes as trial E15 and was stopped after its
design-rule pass.


6 Own checks of run R3
======================

The own checks ran beside the sign-off command in ``make signoff``
(``scripts/signoff.sh``), on run R3's final database and GDS:

The verdicts below were read from the own checks' log during the run, as
each check reported; the log itself went with the machine. Every check had
reported but the last.

.. list-table:: Table 3. Own checks of run R3
   :header-rows: 1

   * - Check
     - Verdict
   * - reset X; reset X, damaged RTL
     - pass; the damaged copy fails, as it must
   * - scan shift; offset clocks; stated reverse skew
     - pass
   * - scan shift, reverse offsets (``tck`` half a period late)
     - fail (listed)
   * - scan shift, cut chain; enable dropped
     - the damaged copies fail, as they must
   * - netlist MBIST; planted faults
     - pass on all ten macros; the faults set exactly bits 0, 5 and 9
       (``1000100001``)
   * - clock report
     - pass
   * - peak power; damaged copy
     - pass; the damaged copy fails
   * - IR drop and density, workload and MBIST
     - pass in both cases
   * - IR drop, missing tap
     - the copy without a tap fails, as it must
   * - hand-off views; damaged view
     - pass; the damaged view fails
   * - antenna, strict deck
     - pass: no gate above 220; 6 gates on 3 nets between 200.1 and 208.9
   * - antenna, strict deck, no diodes
     - no verdict: still running when the machine was replaced

The shift with ``tck`` half a period late fails, as listed. Peak power is
195.03 mW in the workload case (27.73 mW of it clock tree) and 143.34 mW
with MBIST on all ten macros; the drop at 1.25 times each peak, with the
five taps a rail as the only sources, is 10.23 mV on ``VDD`` and 11.41 mV
on ``VSS`` (workload) and 6.21 and 6.96 mV (MBIST), and the highest
current density is 67.3% of the bar on the workload's ``VDD`` Metal1
(54.7% on ``VSS``). The specification's Table 20 gives every layer. The
clock report reads ``clk`` at 3.341 ns mean insertion and 0.849 ns of skew
among the registers at the slow corner, against run R2's 3.333 and 0.542
ns; ``axil_aclk`` 3.443 and 0.028 ns, ``tck`` 0.600 and 0.041 ns. What made
run R3's ``clk`` skew larger was not analysed.

.. figure:: ir_map_workload.png
   :width: 80%

   Drop at 1.25 times the workload peak, ``VDD`` left and ``VSS`` right,
   full scale 24 mV (run R3, ``make ir-check``).

.. figure:: current_density_workload.png
   :width: 80%

   Current density at 1.25 times the workload peak, full scale 70% of the
   DC limit (run R3).

.. figure:: ir_map_mbist.png
   :width: 80%

   Drop at 1.25 times the MBIST peak, full scale 24 mV (run R3).

.. figure:: current_density_mbist.png
   :width: 80%

   Current density at 1.25 times the MBIST peak, full scale 70% of the DC
   limit (run R3).

7 Clock tree: gates at their loads (trial K1)
=============================================

The ``clk`` tree's insertion delay and skew have missed their aim of 2.5 ns
and 0.4 ns in two earlier attempts: the tree builder's clustering and level
balancing settings (Closure Pass record, section 6: 3.343 ns and 1.037 ns,
unchanged) and smaller leaf buffers (Release Pass record, section 4: 3.43
to 3.46 ns, skew down to 0.475 ns). Trial K1 is the third. Each of the ten
clock gates (``sg13g2_slgcp_1``) lies at the west edge of its unit, where
the placer left it, up to 870 um from the middle of the registers that it
clocks; the trial moved each to the centroid of the clock pins it drives
(``runs/release_1_0/trial_k1.tcl``, on run R2's detailed placement, whose
SHA-256 run R3 repeats), legalized, and ran the tree stage as committed.

.. code-block:: text

   K1 u_color_recon/u_clock_gate/u_cell         group color  2555 sinks  from 172.8 521.6 to 539.4 750.3
   K1 u_merged_linebuf/u_clock_gate/u_cell      group white  635 sinks  from 258.7 1893.8 to 1129.4 1312.1
   K1 u_white_linebuf/u_clock_gate/u_cell       group color  589 sinks  from 180.0 529.2 to 902.7 788.9

.. list-table:: Table 4. Trial K1 against run R2 at the tree stage (slow corner, placement parasitics)
   :header-rows: 1

   * - Figure
     - Run R2
     - Trial K1
   * - ``clk`` mean latency of the registers, as built
     - 3.360 ns
     - 3.360 ns
   * - ``clk`` skew among the registers, as built
     - 1.008 ns
     - 0.992 ns
   * - delay buffers of the latency balancer (CTS-0036)
     - 67
     - 67
   * - ``clk`` mean latency and skew after the stage's repair
     - 3.427 ns, 0.475 ns
     - 3.429 ns, 0.461 ns
   * - setup after the stage, slow
     - -0.020 ns
     - -0.037 ns
   * - hold after the stage, fast
     - -0.002 ns
     - -0.034 ns

The tree came out as before. Its deepest branch, read with
``report_checks -format full_clock_expanded`` to the GATE pin of the color
reconstruction's window gate on trial K1's tree stage, shows why: the
registers of that window sit behind two clock gates in series, each an
``sg13g2_slgcp_1``, the kit's only clock gate with a test enable, which
comes in one size.

.. code-block:: text

     1    0.13    0.23    0.23 ^ clk (in)
     2    0.17    0.23    0.46 ^ wire8410/X (sg13g2_buf_16)
     2    0.07    0.41    0.88 ^ clkbuf_0_clk/X (sg13g2_buf_16)
     ...                  1.70 ^ delaybuf_42_clk/X (sg13g2_buf_16)         four delay buffers from 1.17 ns
     2    0.07    0.52    2.22 ^ u_color_recon/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)
     1    0.02    0.28    2.49 ^ clkbuf_0_u_color_recon/gated_clk/X (sg13g2_buf_16)
     1    0.01    0.11    2.60 ^ clkbuf_1_0__f_u_color_recon/gated_clk/X (sg13g2_buf_16)
     1    0.02    0.21    2.81 ^ u_color_recon/u_window/u_shift_gate/u_cell/GCLK (sg13g2_slgcp_1)
     ...                  3.45 ^ clkbuf_4_5_0_u_color_recon/u_window/shift_clk/X (sg13g2_buf_16)
     8    0.05    0.17    3.62 ^ clkbuf_leaf_94_u_color_recon/u_window/shift_clk/X (sg13g2_buf_8)

The two gates and the buffers between them take 1.1 ns, and the
balancer then gives the ungated registers' branch 18 delay buffers in a row
(``delaybuf_49_clk`` to ``delaybuf_66_clk``, 1.9 ns) to meet it. Where a
gate lies does not change that depth. The remedy is in the RTL: a window
gate that is a sibling of its unit's gate, enabled by both enables, instead
of its child. The RTL is frozen and no failing check calls for that change,
so the tree stays as built, with the best figures of runs R2 and R3, and
the aim stays listed (``signoff/pending``, ``clock_tree``).

8 Figures for the integration notes
===================================

Two reports were added after the run for the integration notes, and run
on run R3's build folder: ``make clock-pair-skew`` and ``make
tap-currents``. They are reports, not checks: each stops with an error on
a missing input, and its ``-fault`` variant shows that (``make
clock-pair-skew-fault`` without the views' parasitics, ``make
tap-currents-fault`` on an abstract without the ``VSS`` taps; both ran on
run R2's build folder).

``make clock-pair-skew`` times the paths between ``clk`` and ``axil_aclk``
on the routed database, one corner a session on the hand-off views'
parasitics, in ``func`` and ``bist``. A later ``axil_aclk`` takes from the
hold slack of the paths from ``clk`` to ``axil_aclk`` and from the setup
slack of the paths back:

.. code-block:: text

   clock_pair_skew: func fast hold clk       to axil_aclk slack   0.138 ns  u_axil_regs/s_axil_rdata[25]$_DFFE_PN0P_/D
   clock_pair_skew: func fast hold axil_aclk to clk       slack   0.291 ns  u_stream_in/status_clear_previous[3]$_DFF_PN0_/D
   clock_pair_skew: func slow axil_aclk may lag clk by 0.398 ns and lead it by 0.921 ns
   clock_pair_skew: func typ axil_aclk may lag clk by 0.282 ns and lead it by 0.511 ns
   clock_pair_skew: func fast axil_aclk may lag clk by 0.138 ns and lead it by 0.291 ns
   clock_pair_skew: bist fast axil_aclk may lag clk by 0.138 ns and lead it by 0.291 ns

So ``axil_aclk`` may reach its pin at most 0.138 ns after ``clk`` and at
most 0.291 ns before it (run R2's database gave 0.138 and 0.326 ns). The
integration notes give the figure in section 2.

``make tap-currents`` sums, for each tap pin of the abstract, the current
of the grid segments that cross the pin's outline in the own IR check's
solution at 1.25 times each peak case. The solution has no direction, so a
figure is an upper bound where current passes through an outline: the
``VDD`` taps add up to 203.24 mA against a load of 203.16 mA (workload),
the ``VSS`` taps to 211.77 mA. The largest are 63.70 mA (``VDD``) and
66.17 mA (``VSS``), at the taps a quarter and three quarters up the east
edge, against an estimate of about 37 mA that the integration notes gave
before; they need at least 10 TopVia2 cuts at 70% of the kit's 10 mA a cut.
The integration notes give every tap's current in section 4.

9 What stays open and what comes next
=====================================

- Release 1.0 is not signed off: run R3, its release run, fails electrical,
  so ``signoff run --release`` was not run. The next step is one ``make
  signoff`` from a clean checkout of the current commit, then ``--release``.
- The slew class is mended in the flow since commit ``1c6623a`` and shown
  on run R3's ECO database only (trial E15, run F11), not in a clean run.
- The capacitance class stays open (``signoff/pending``): an untouched
  flip-flop goes just over 300 fF once the last round's changes are routed
  (run R3, trials E13 and E15). A 5% margin flags mostly capture flip-flops
  with no larger size (trial E16); splitting their loads was not built.
- The flow does not repeat from the clock-tree stage on (section 3); a
  release run is a new draw from there.
- Clock tree: ``clk`` 3.341 ns and 0.849 ns at the slow corner against the
  aim of 2.5 and 0.4 ns, after three attempts (section 7).
- Thin margins of run R3: setup +0.035 ns at the slow corner and hold +0.033 ns at the fast corner (run R3).
- The scan shift with ``tck`` half a period late, the earlier stages' port
  budgets with both corners loaded, the ``long_line`` test, and the views'
  single SDC are listed in the README under Open.
