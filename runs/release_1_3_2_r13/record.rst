.. =============================================================================
.. record.rst
.. Run R13, release run of release 1.3.2
.. =============================================================================

##########################################
Run R13: Release Run of Release 1.3.2
##########################################

Release 1.3.2 corrects two comments of release 1.3.1 and changes no RTL,
constraint, flow step or test. The closing comment of
``scripts/typical_extract.tcl`` now names the reader of the typical
parasitics, ``read_typical_parasitics`` in ``scripts/typical_parasitics.tcl``,
which ``scripts/peak_power.tcl`` and ``scripts/power_split.tcl`` call, and
the comment in ``scripts/typical_parasitics.tcl`` states why the session's
divider stays "/" and points to ``flow/scripts/flat_spef.tcl``. The power
checks' nominal extraction hashes the first file and the power checks read
the second, so both ran again inside the own checks.

Run R13 built the release from a clean clone at ``225df79`` in a build
folder that started empty, on one machine of 15 cores with
``FLOW_THREADS=8`` and ``ROUTE_THREADS=14``: ``make gds rtl-synth`` ran from
synthesis to the GDS in 1 hour 28 minutes, then ``make signoff`` ran the
sign-off command with ``--record`` and the own checks beside it, and
``signoff run signoff/meadowfoam.toml --release`` ran on the same build
folder. CI (``.ci/run`` from a clean clone with an empty HOME) ran at the
same commit beside the run's placement and tree stages.

1 Layout
========

.. image:: layout.png

Every database of the run, from the floorplan to ``6_final.odb``, equals
runs R11's and R12's, and so does ``1_synth.v`` once the source paths of the
clones are made the same. The GDS equals run R12's with the writer's dates
set to zero (``make gds-digest``). The SHA-256 prefixes are:

.. code-block:: text

   2_6_pdn.odb      712369346fe117be
   3_1_global.odb   90be413998bb0923
   3_2_detail.odb   e6f8a50792cebcd0
   4_cts.odb        39c2140f0324de3b
   5_1_groute.odb   d8a6feff6e33a617
   5_2_route.odb    8425491456cd5cdc
   5_3_eco.odb      b09f13aa215c61a2
   6_final.odb      3cb9e1bea40fb43e (the same as 5_4_drc.odb)
   meadowfoam.gds   8f5a72ad8ef9946ec4052d50f52f6ead48725591f682b8da835b6ecc3dcaeb6e (dates left out)

Stage times from the stage logs, in seconds:

.. code-block:: text

   synthesis 66, floorplan to grid 87, global placement 257, spares 1, detailed placement 147
   tree 511, global route 1002, detailed route 877, ECO 1680, design rules 479, final 164

2 Sign-off command
==================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 978 s
         note: survivor 30 (all): rtl/white_recon.sv:54: u_white_recon.level_1[101] inverted (Yosys's $mux, pin Y, bit 15 of 19)
         note: survivor 97 (control): rtl/beat_window.sv:139: u_gain_merge.u_window.newest_pos is never reset
   PASS  lvs          10 of 10 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 2737 s
   figures: synth_cells=54256 cell_area_um2=1.1058e+06 wire_length_um=4.3755e+06 power_mw=148.16
            setup_slack_ns=0.34862 hold_slack_ns=0.050753 timed_endpoints=81663 exceptions=13
   SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal runs R11's and R12's, so ``runs/signoff.csv`` is
unchanged. ``signoff run signoff/meadowfoam.toml --release`` on the same
build folder, after the recorded run, compared the figures with the record
and gave, after 18 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks
============

The own scripts ran in six groups beside the sign-off command and gave 54
of 54 verdicts PASS, so ``make signoff`` ended with exit status 0 after
1 hour 18 minutes (2 hours 46 minutes from the empty build folder):

.. code-block:: text

   signoff.sh: sign-off command: SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (exit status 0)
   signoff.sh: PASS  floorplan check, scan faults
   check_floorplan: 2 failures in build/ownchecks/scan_unchained.odb

Every line of the six groups' logs equals run R12's but for the tools'
times and the clone's path. That includes the power checks, which ran
again for the two changed comments; the nominal extraction they read equals
run R12's but for its date line:

.. code-block:: text

   workload       59.12     19.71     0.024     33.88     61.60    174.33
   mbist          32.34      0.58     0.015     27.75     86.18    146.87
   VDD   drop         10.40 mV   24.00 mV
   VSS   drop         11.44 mV   24.00 mV
   clk        slow   8248 registers  insertion mean  2.473  min  2.324  max  2.694  skew  0.370 ns

The workload peak stays 4.33 mW over the aim of 170 mW and the MBIST peak
4.98 mW over 141.89 mW, as in run R11 (README, Open).

4 CI
====

``.ci/run`` from a clean clone at ``225df79`` with an empty HOME gave 12
passed, 0 failed, in 656 s, beside the run's placement and tree stages.

5 Not run
=========

The fill targets (``make metal-fill`` and its timing and DRC) are outside
``make signoff`` and did not run on this layout, as in runs R11 and R12.
