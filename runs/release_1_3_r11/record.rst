.. =============================================================================
.. record.rst
.. Run R11, release run of release 1.3
.. =============================================================================

#########################################
Run R11: Release Run of Release 1.3
#########################################

Run R11 built release 1.3 from a clean clone in a build folder that started
empty, on one machine of 15 cores with ``FLOW_THREADS=8`` and
``ROUTE_THREADS=14``. The clone was made at ``318643b``, where synthesis,
the floorplan, the macros, pins, regions, scan replacement and the power
grid ran. It was then pulled to each later commit that changed the input of
a stage, and each stage reran when the content of its inputs changed. Every
stage from global placement on ran at ``8c3abbf``. ``make signoff`` ran at
``d3c1eb1``, whose commits after ``8c3abbf`` change documents, records and
one test patch only: it found every stage current and ran the sign-off
command with ``--record`` and the own checks beside it. ``signoff run
signoff/meadowfoam.toml --release`` then ran on the same build folder.

1 Layout
========

.. image:: layout.png

Stage times and end figures, from the stage logs:

.. code-block:: text

   5_1_groute  Slack on the final routes: func +0.328, bist +0.352, shift +0.856 ns setup; hold +0.050 ns fast
   5_2_route   Number of violations = 0, total wire length 4,368,491 um
   5_3_eco     flat_spef: 62,450 nets, 0 reader warnings, 0 loaded drivers unannotated (both corners)
   5_4_drc     Design rules: 0 slew and capacitance pins over a margin; Number of violations = 0
   6_final     Cells 64202, area 2606826.4 um2 (fill cells left out), 57% utilization

The repair stages placed 234 hold buffers (trial A2: 253), and the
design-rule passes 14 ``eco_drive`` and 4 ``drc_drive`` buffers, 6
repeaters and 4 buffers at SRAM outputs. The SHA-256 prefixes of the
databases are:

.. code-block:: text

   3_2_detail.odb   e6f8a50792cebcd0
   4_cts.odb        39c2140f0324de3b
   5_1_groute.odb   d8a6feff6e33a617
   5_2_route.odb    8425491456cd5cdc
   5_3_eco.odb      b09f13aa215c61a2
   6_final.odb      3cb9e1bea40fb43e (the same as 5_4_drc.odb and build/final/meadowfoam.odb)

2 Sign-off command
==================

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 288 s
   PASS  electrical   28 of 28 items passed, 403 s
   PASS  slack        63 of 63 items passed, 418 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  lvs          10 of 10 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 2742 s
   figures: synth_cells=54256 cell_area_um2=1.1058e+06 wire_length_um=4.3755e+06 power_mw=148.16
            setup_slack_ns=0.34862 hold_slack_ns=0.050753 timed_endpoints=81663 exceptions=13
   SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/meadowfoam.toml --release`` on the same build folder,
after the recorded run, compared the figures with the record and gave:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 879 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst paths by mode, slow corner for setup and fast corner for hold:

.. table:: Table 1. Sign-off slack, release 1.2 against release 1.3

   =========  ====================  ====================
   Mode       Release 1.2 (R10)     Release 1.3 (R11)
   =========  ====================  ====================
   ``func``   +0.231 / +0.050 ns    +0.349 / +0.051 ns
   ``bist``   +0.339 / +0.053 ns    +0.378 / +0.051 ns
   ``shift``  +0.336 / +0.050 ns    +0.880 / +0.051 ns
   =========  ====================  ====================

3 Own checks
============

The own scripts ran in six groups beside the sign-off command and gave 53
of 54 verdicts PASS:

.. code-block:: text

   signoff.sh: sign-off command: SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (exit status 0)
   signoff.sh: FAIL  floorplan check, scan faults

The failing target is a fault target. Its copy with the ``IN_STALL``
flip-flop off its chain failed the floorplan check, as it must:

.. code-block:: text

   FAIL: chains are not balanced to within one register
   FAIL: 1 scan flip-flops are in no chain
   check_floorplan: 2 failures in build/ownchecks/scan_unchained.odb

The target expected exactly one failure. Chain 0 holds 1,071 registers on
this layout (the handshake's pending flag adds one), so taking a register
off another chain also leaves the chains two apart. The expectation now
takes any number of failures with the unchained register named, and the
target, run again alone on this database after the run, passes.

Figures of the own checks:

.. code-block:: text

   clock report      clk slow 8248 registers insertion mean 2.473 min 2.324 max 2.694 skew 0.370 ns
   peak power        workload 174.33 mW (clock 33.88), mbist 146.87 mW, extracted parasitics, 732.3 pF of wire
   power split       macro reads 39.62, writes 18.41, idle 3.58, clock network 32.69, register clock pins 33.86,
                     register data 24.63, logic 13.89, hold 0.11, repair 1.78, repeaters 5.78 mW
   ir-check          workload VDD 10.40 mV, VSS 11.44 mV; Metal1 53.5% / 53.9% of the DC limit
   ir-check, MBIST   VDD 6.59 mV, VSS 7.47 mV
   tap currents      largest 57.16 mA VDD, 58.96 mA VSS (workload, 1.25 times peak)
   clock pair        axil_aclk may lag clk by 0.337 ns and lead it by 0.403 ns (func, fast corner)
   netlist MBIST     done after about 5142 clk, MBIST_STATUS 0x00000006, macros 0 to 9 passed

The figures behind the integration notes' Tables 8 and 13 and the
specification's Table 20 come from the own checks' logs of the run
(``build/ownchecks/own_checks_main.log`` and ``own_checks_density.log``).
The lines follow, with the IR check's highest density of each layer gathered
into one table for both cases:

.. code-block:: text

   clk        slow   8248 registers  insertion mean  2.473  min  2.324  max  2.694  skew  0.370 ns
   axil_aclk  slow    202 registers  insertion mean  2.578  min  2.563  max  2.597  skew  0.035 ns
   tck        slow    115 registers  insertion mean  0.510  min  0.475  max  0.531  skew  0.057 ns
   scan_shift: chain 0: 1071 flip-flops shift, 1071 stitched   (chains 1 to 7: 1070 each)
   Case        Internal Switching   Leakage     Clock    Macros     Total
   workload       59.12     19.71     0.024     33.88     61.60    174.33
   mbist          32.34      0.58     0.015     27.75     86.18    146.87
   EM analysis, workload   VDD Maximum current 2.70e-02 A    VSS Maximum current 3.15e-02 A

   Rail  Layer      Workload   MBIST
   VDD   Metal1     53.5%      32.1%
   VDD   Via1-3      3.8%       2.1%
   VDD   Via4        8.3%       7.0%
   VDD   Metal5     19.0%      12.8%
   VDD   TopVia1     5.6%       4.7%
   VDD   TopMetal1   9.0%       7.5%
   VSS   Metal1     53.9%      28.3%
   VSS   Via1-3      3.4%       2.0%
   VSS   Via4       14.1%      11.9%
   VSS   Metal5     22.3%      18.8%
   VSS   TopVia1     8.5%       7.1%
   VSS   TopMetal1  10.5%       8.9%

   Layer        Block   Worst at (x, y) um           Least at (x, y) um          Filled   worst   least
   Activ       32.85%  35.26% (665.6, 165.2)        32.46% (1025.6, 1765.2)      32.85%  35.26%  32.46%
   GatPoly     24.43%  28.38% (25.6, 1745.2)        20.92% (1025.6, 945.2)       24.43%  28.38%  20.92%
   Metal1      26.72%  34.57% (1005.6, 425.2)       21.03% (5.6, 1765.2)         27.84%  35.06%  21.45%
   Metal2      17.79%  33.10% (1025.6, 885.2)        7.53% (5.6, 1765.2)         22.86%  35.00%  12.38%
   Metal3      20.86%  36.87% (1025.6, 885.2)        9.01% (5.6, 645.2)          24.22%  38.02%  12.43%
   Metal4      20.57%  40.66% (1025.6, 885.2)        5.09% (25.6, 1765.2)        25.61%  43.57%  10.95%
   Metal5      53.98%  71.76% (1005.6, 885.2)       46.16% (5.6, 5.2)            56.21%  73.17%  47.37%
   TopMetal1   21.15%  23.50% (1025.6, 25.2)        19.65% (965.6, 1765.2)       26.61%  29.26%  23.47%

4 Not run
=========

The fill targets (``make metal-fill`` and its timing and DRC) are outside
``make signoff`` and did not run on this layout. The layout stages before
global placement ran at ``318643b`` and were not run again at the release
commit, since their inputs are unchanged.
