.. =============================================================================
.. record.rst
.. Runs R4 and R5, release 1.0
.. =============================================================================

###############################################
Runs R4 and R5: Release Runs of Release 1.0
###############################################

1 Result
========

Run R5, the release run of release 1.0, is ``make signoff`` once from a
clean clone of commit ``5f46f53`` with an empty build folder. The sign-off
command gives:

.. code-block:: text

   SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passes on run R5, the lock check
among them (the clone lay beside the project's locked files), and release
1.0 is signed off on it. ``signoff run signoff/meadowfoam.toml --release``
then ran on run R5's build folder with an output folder of its own
(section 5). Of the own checks, all pass but the listed scan shift with
``tck`` half a period late, which fails as before (section 6), so ``make
signoff`` ends with exit status 2.

Run R4, ``make signoff`` once from a clean clone of commit ``964d380``,
came first. Every check of the sign-off command passed on its layout but
electrical, which failed on one item alone: the pending row for the
capacitance class found nothing over the limit and asked to be removed
(section 3). Commit ``5f46f53`` removes that row and changes nothing else;
run R5 is the same build from a clean clone of it.

.. figure:: layout.png
   :width: 60%

   Routed layout of run R5 (``make layout-image`` on its GDS).

2 What the runs built
=====================

Both runs are ``make signoff`` once, from a clean clone beside the
project's locked files (so the sign-off command's lock check ran), with an
empty build folder, on the machine's 15 cores with the flow's thread counts
as committed (8, and 14 in detailed routing). The machine was not run
R3's, and nothing else ran beside run R4's stages but one CI run
(passed in 442 s) during synthesis; run R5 started as run R4's sign-off
command was ending, and ran beside run R4's last own checks and its two
integration reports (section 7).

.. list-table:: Table 1. Stage times of run R4 (``stage time`` of each log)
   :header-rows: 1

   * - Stage
     - Run R4
     - Run R3 (for scale)
   * - synthesis to detailed placement (``1_synth`` to ``3_2_detail``)
     - 384 s
     - 1,074 s
   * - ``4_cts``
     - 323 s
     - 814 s
   * - ``5_1_groute``
     - 355 s
     - 871 s
   * - ``5_2_route``
     - 574 s
     - 1,719 s
   * - ``5_3_eco``
     - 3,146 s
     - 4,145 s
   * - ``5_4_resize``
     - 682 s
     - 1,198 s
   * - ``5_5_touch``
     - 303 s
     - 1,705 s
   * - ``5_6_touch`` (new since run R3)
     - 142 s
     -
   * - ``6_final`` and GDS
     - 72 s
     - about 3 minutes

Run R4 wrote its GDS 1 hour 40 minutes after it started, and ended 2 hours
12 minutes after it started (exit status 2, since the sign-off command
failed and the listed scan check fails). The sign-off command took 31
minutes, 30 of them in DRC. Run R3 took 3 hours 14 minutes to the GDS on
the machine it ran on, beside trials.

Run R5 wrote its GDS 1 hour 33 minutes after it started (synthesis to
detailed placement 323 s, ``4_cts`` 337 s, ``5_1_groute`` 358 s,
``5_2_route`` 519 s, ``5_3_eco`` 2,911 s, ``5_4_resize`` 662 s,
``5_5_touch`` 288 s, ``5_6_touch`` 132 s, ``6_final`` and GDS 71 s), and
ended 2 hours 5 minutes after it started (exit status 2, from the listed
scan check alone). The sign-off command took 30 minutes, most of it in DRC
(1,810 s).

3 Run R4: one stale pending row
===============================

Run R4's verdict:

.. code-block:: text

   SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   28 of 29 items passed, 138 s
           fail pending/capacitance/*: nothing fails under the pending row meadowfoam:electrical:capacitance/*: remove the row

Every slew, capacitance and fanout item passed in every mode and corner:

.. code-block:: text

   slew/func/slow_1p08V_125C         0 pins over; worst u_raw_linebuf/u_hg_odd/u_sram/wire2920/A 2.476 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_merged_linebuf/u_upper_even/u_sram/u_macro/A_DOUT[30] 63.82 fF (at most 64)
   fanout/func/slow_1p08V_125C       0 pins over; worst u_raw_linebuf/wire6495/X 4 (at most 8), fanout9206/X 8 (at most 8)

The row had been written after run R3 for a flip-flop at 301.1 fF. Run R4
did not meet that case, and the fix written for it did not act
(section 4), so the row stood for a miss that this layout does not have.
Commit ``5f46f53`` removes it; its message says that the design-rule pass
"sized captured[61] and four other flip-flops up and buffered five SRAM
outputs", which miscounts: the two rounds sized three flip-flops up
(``cfg_live[109]``, ``captured[13]``, ``captured[61]``), buffered five SRAM
outputs, split one fanout net and sized one repeater (section 4).

Run R4's sign-off figures equal those of run R2 (commit ``3d68c14``,
SIGNOFF PASS) to the last digit, and its tree stage mirrored 28,999 cells,
as run R2's did, not run R3's 28,998; run R2's databases are gone, so the
layouts themselves were not compared. The figures compared include the
wire length (4,271,671.6 um), the vias (449,313), setup (+0.1534 ns), hold
(+0.023368 ns) and the placed cells (62,210). Run R5's databases have the
same SHA-256 as run R4's from ``3_2_detail.odb`` through ``6_final.odb``,
and so have the final DEF and netlist; the two GDS files differ in their
bytes, and KLayout's ``strmcmp`` finds no difference in their content.

4 What the repair rounds did
============================

The design-rule passes of run R4, from the stage logs:

.. code-block:: text

   5_4_resize  Design rules, pass 1: 32 pins over a limit
     capacitance at u_axil_regs/cfg_live[109]$_DFFE_PN0P_/Q: sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     capacitance at u_merged_linebuf/u_lower_even/captured[13]$_DFF_PN0_/Q: sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     capacitance at .../u_merged_linebuf/{lower,upper}_even/u_sram/u_macro/A_DOUT[...]: macro output, all loads behind pin_buffer_0 .. pin_buffer_4
     fanout at u_merged_linebuf/u_upper_even/u_sram/wire5940/X: 9 loads, 2 behind split_buffer_5
     slew at u_merged_linebuf/u_upper_even/u_sram/u_macro/A_DIN[24]: wire3048 sg13g2_buf_1 -> sg13g2_buf_2
   5_4_resize  Design rules: 3 cells sized up, 6 buffers added
   5_5_touch   capacitance at u_merged_linebuf/u_lower_even/captured[61]$_DFF_PN0_/Q: sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
   5_5_touch   Design rules: 1 cells sized up, 0 buffers added
   5_6_touch   Design rules, pass 1: 23 pins over a limit
   5_6_touch   Design rules: 0 cells sized up, 0 buffers added

The pins that stages ``5_5_touch`` and ``5_6_touch`` leave are fanout
counts that include antenna diodes, which the sign-off command does not
count as fanout, and one clock buffer with no signal driver. Every
flip-flop over the capacitance limit had a larger size, so the branch of
commit ``d59f291`` that splits a driver's far loads behind a buffer never
acted, nor did the ``sg13g2_buf_8`` beside a slew-bound logic driver of
commit ``1c6623a``. The second design-rule pass (stage ``5_6_touch``)
found nothing new after the first pass's routing and routed nothing. The
classes of run R3 are therefore closed in runs R4 and R5 because their
layout did not meet them; the two fixes have been shown only on trial E15
(slew, run F11) and on trial T4's placement (the split, placement
estimates), and stay listed as such.

The flow's own view after stage ``5_6_touch``, with both scan controls
free, reads -0.159 ns of setup at the slow corner; the sign-off command,
which holds the scan controls by mode, reads +0.153 ns in ``func``
(section 5). The path behind the flow's figure was not read.

5 Sign-off of run R5
====================

Run R5's sign-off command ran with ``--record`` beside the own checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 180 s
   PASS  slack        63 of 63 items passed, 193 s
   PASS  lvs          10 of 10 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1810 s
   SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of its 456 items, report figures and texts, run R5's report differs from
run R4's only in the folder names, the bench's simulation time and the
pending row that run R4 failed on. Table 2 gives the main figures;
``runs/signoff.csv`` holds run R5's ``--record`` row.

``signoff run signoff/meadowfoam.toml --release --out
build/signoff/meadowfoam_release`` then ran on run R5's build folder, from
the same clone, after run R5's sign-off command had ended; it took 14
minutes and ended with exit status 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 809 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, not applicable in the run with ``--record``, passes
here with 19 of 19 items against ``runs/signoff.csv``, which holds run
R5's row. Its DRC
note says that the kit's extra rules were left out at this size; they were
not run here either.

.. list-table:: Table 2. Sign-off figures of runs R4 and R5 (sign-off command unless named)
   :header-rows: 1

   * - Figure
     - Run R4 (``964d380``)
     - Run R5 (``5f46f53``)
   * - Verdict
     - SIGNOFF FAIL, 28 passed; electrical fails on the stale pending row
     - SIGNOFF PASS, 29 passed (lock included)
   * - Setup, slow corner, ``func`` / ``bist`` / ``shift``
     - +0.153 / +0.165 / +0.349 ns
     - +0.153 / +0.165 / +0.349 ns
   * - Hold, fast / typical / slow corner (worst mode)
     - +0.023 / +0.070 / +0.126 ns
     - +0.023 / +0.070 / +0.126 ns
   * - Slew, capacitance and fanout
     - none over (2.476 ns of 2.507; 63.82 fF of 64 at an SRAM output)
     - the same
   * - DRC, LVS, routing, antenna
     - pass (0 DRC markers, 0 router violations, 0 antenna nets)
     - the same
   * - Placed cells, utilization
     - 62,210, 56.3%
     - 62,210, 56.3%
   * - Wire length, vias
     - 4,271,672 um, 449,313
     - 4,271,672 um, 449,313
   * - Power at the workload's activity (sign-off basis)
     - 180.53 mW (34.38 mW clock)
     - 180.53 mW (34.38 mW clock)
   * - Drop on that basis, ``VSS`` / ``VDD``
     - 9.01 / 8.13 mV (0.75% / 0.68%, limit 1.6%)
     - 9.01 / 8.13 mV (0.75% / 0.68%, limit 1.6%)

6 Own checks
============

The own checks ran beside the sign-off command in three groups
(``scripts/signoff.sh``), on each run's final database and GDS. Run R5's
own-check logs equal run R4's line for line, but for times and folder
names.

.. list-table:: Table 3. Own checks of runs R4 and R5
   :header-rows: 1

   * - Check
     - Run R4
     - Run R5
   * - reset X; reset X, damaged RTL
     - pass; the damaged copy fails, as it must
     - the same
   * - scan shift; offset clocks; stated reverse skew
     - pass
     - the same
   * - scan shift, reverse offsets (``tck`` half a period late)
     - fail (listed)
     - the same
   * - scan shift, cut chain; enable dropped
     - the damaged copies fail, as they must
     - the same
   * - netlist MBIST; planted faults
     - pass on all ten macros; the faults set exactly bits 0, 5 and 9
       (``1000100001``)
     - the same
   * - clock report
     - pass: ``clk`` 3.333 ns mean insertion, 0.542 ns skew among the
       registers (slow); ``axil_aclk`` 3.442 / 0.023 ns; ``tck`` 0.600 /
       0.041 ns
     - the same
   * - peak power; damaged copy
     - pass: 195.06 mW workload (27.73 mW clock), 143.35 mW MBIST; the
       damaged copy fails
     - the same
   * - IR drop and density at 1.25 times peak, workload and MBIST
     - pass: 10.24 / 11.41 mV and 6.21 / 6.96 mV (``VDD`` / ``VSS``);
       highest density Metal1 67.2% (``VDD``) and 55.9% (``VSS``) of the
       DC limit in the workload case, 36.2% in the MBIST case
     - the same
   * - IR drop, missing tap
     - the copy without a tap fails, as it must
     - the same
   * - hand-off views; damaged view
     - pass: 18 views, among them the SDC of each mode at each corner; the
       view without the pin ``s_axis_tlast`` fails
     - the same
   * - antenna, strict deck
     - pass: no gate above 220; 10 gates between 200.3 and 210.1 stand
     - the same
   * - antenna, strict deck, no diodes
     - the copy fails, as it must (229 gates above 220)
     - the same

Both runs of the strict antenna deck ended this time, beside the other
checks, in groups of their own.

.. figure:: ir_map_workload.png
   :width: 80%

   Drop at 1.25 times the workload peak, ``VDD`` left and ``VSS`` right,
   full scale 24 mV (run R5, ``make ir-check``).

.. figure:: current_density_workload.png
   :width: 80%

   Current density at 1.25 times the workload peak, full scale 70% of the
   DC limit (run R5).

.. figure:: ir_map_mbist.png
   :width: 80%

   Drop at 1.25 times the MBIST peak, full scale 24 mV (run R5).

.. figure:: current_density_mbist.png
   :width: 80%

   Current density at 1.25 times the MBIST peak, full scale 70% of the DC
   limit (run R5).

The timing models of the views were written one corner a session; their
clock-to-output of ``m_axis_tdata[31]`` at the smallest load and slew is
4.099 ns (slow), 2.573 ns (typical) and 1.747 ns (fast) on run R4, so the
fast view does not carry the slow corner's delays.

7 Figures for the integration notes
===================================

``make clock-pair-skew`` and ``make tap-currents`` ran on run R4's build
folder after its sign-off, beside run R5, and on run R5's after its own
checks; both runs print the same lines.

.. code-block:: text

   clock_pair_skew: func slow axil_aclk may lag clk by 0.278 ns and lead it by 0.932 ns
   clock_pair_skew: func typ axil_aclk may lag clk by 0.280 ns and lead it by 0.543 ns
   clock_pair_skew: func fast axil_aclk may lag clk by 0.138 ns and lead it by 0.326 ns
   clock_pair_skew: bist slow axil_aclk may lag clk by 0.516 ns and lead it by 0.941 ns
   clock_pair_skew: bist typ axil_aclk may lag clk by 0.280 ns and lead it by 0.548 ns
   clock_pair_skew: bist fast axil_aclk may lag clk by 0.138 ns and lead it by 0.326 ns

So ``axil_aclk`` may reach its pin at most 0.138 ns after ``clk`` and at
most 0.326 ns before it, as on run R2's database.

.. code-block:: text

   tap_currents: VDD tap ... y   632.60 to   652.60 um   63.71 mA over 14 segments
   tap_currents: VDD sum of the taps 203.27 mA
   tap_currents: VSS tap ... y  1917.80 to  1937.80 um   66.19 mA over 21 segments
   tap_currents: VSS sum of the taps 211.82 mA

The largest tap currents at 1.25 times the workload peak are 63.71 mA
(``VDD``) and 66.19 mA (``VSS``); at 1.25 times the MBIST peak, 46.75 and
48.50 mA. The integration notes give each tap.

8 What stays open
=================

- The ``clk`` tree: 3.333 ns of insertion delay and 0.542 ns of skew among
  the registers at the slow corner, against the aim of 2.5 and 0.4 ns,
  after three attempts (Release 1.0 record, section 7; ``signoff/pending``,
  ``clock_tree``).
- The scan shift with ``tck`` half a period late fails on chain 0, as
  listed; the stated skew passes in both orders.
- The slew fix of commit ``1c6623a`` and the capacitance split of commit
  ``d59f291`` did not act in runs R4 and R5 (section 4): the first is shown
  on run R3's ECO database only, the second with placement estimates only.
- Run R3 made another layout from the same placement (its tree stage
  mirrored one cell fewer), so a new release run is a new draw from the
  tree stage on and may meet run R3's classes again.
- Thin margins: hold +0.023 ns at the fast corner, the closest slew 2.476
  ns of 2.507 and the closest capacitance 63.82 fF of 64.
- The earlier stages' port budgets with both corners loaded, the ECO stages
  timing ``func`` alone and the ``long_line`` test are listed in the
  README under Open.
