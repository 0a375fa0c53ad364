.. =============================================================================
.. record.rst
.. Run W2, peak power and grid on extracted parasitics
.. =============================================================================

###################################################
Run W2: Peak Power and Grid on Extracted Parasitics
###################################################

Run W2 measures both peak cases, the static drop, the grid current density
and the tap currents of release 1.3's first final database twice: with the
wire load that the power check estimated from placement up to commit
``5510029``, and with the database's own nominal extraction, which the
power check reads from commit ``8833104`` on. The database was built from
``5510029`` with ``make gds`` on another build folder and copied
(``build/final/meadowfoam.odb``, SHA-256 prefix ``37eee51b449c2219``). Both
methods read the same activity (``make power-activity`` on that database,
100.0% of the pins in both cases) and the same typical Liberty.

1 Cause
=======

The power check called ``estimate_parasitics -placement`` with the
platform's per-length figures. These carry Metal5 at 0.086 fF/um against
0.196 fF/um extracted, and read nets over 200 fF about 25% light. The
clock network is the class that loses most, because its nets are long and
switch every clock. On release 1.2 the sign-off command, on extracted
parasitics, gave the clock network 33.30 mW where the power check gave
26.37 mW, and the grid's instance powers, tap currents and maps rested on
the lighter figure.

2 Fix
=====

``scripts/typical_extract.tcl`` extracts a copy of ``POWER_ODB`` in a
session of its own, with the kit's rules and via resistances as the flow's
extraction uses them and without its corner scaling (17.7 s, 62,928 nets).
``make power-parasitics`` makes the file again when the database or the
script changes, and ``make peak-power`` and ``make power-split`` read it
into the typical corner. Both stop when the file is missing, when the
reader reports a name it cannot find (STA-1648, STA-1650), or when a net
with a load carries no wire capacitance in the typical corner. The IR check
takes only instance powers that name their parasitics, and the tap current
report only solutions that name theirs.

The file keeps the writer's divider ``/`` and is read under the session's
own ``/``. The tree stage of release 1.3 names its buffers and nets after
the gated nets with an escaped slash (``clkbuf_leaf_0_u_color_recon\/gated_clk``),
1,095 nets on this database. Read under ``|``, as the flow reads the files
of ``flow/scripts/extract.tcl``, the reader drops the escape and finds none
of them:

.. code-block:: text

   [WARNING STA-1648] ... instance clkbuf_leaf_88_u_color_recon/u_window/shift_clk:X not found.
   [WARNING STA-1648] message limit (1000) reached. This message will no longer print.

Under ``/`` no name is lost, and the check reads:

.. code-block:: text

   peak_power: 62896 nets, 732.9 pF of wire at the typical corner, 1530 drivers without a load
   peak_power: every net with a load annotated from build/power/parasitics/meadowfoam_typ.spef

The 1,530 drivers without a load are the tree builder's dummy loads, unused
spare cells and eight unused AXI4-Lite inputs, whose nets have one terminal
and no wire. Note that ``read_spef -name typ -corner typ`` annotates the
file but leaves the typical corner's power on pin capacitance alone (no
wire at all), so the check reads with ``-corner`` only and sums the wire
capacitance that the typical corner sees.

3 Peak power
============

Table 1 gives both cases by class (``make power-split``, ``POWER_CASE=mbist``
for the second), before and after.

.. table:: Table 1. Peak power by class, typical corner, mW

   ===========================  ==========  ==========  ==========  ==========
   Class                        Workload,   Workload,   MBIST,      MBIST,
                                estimated   extracted   estimated   extracted
   ===========================  ==========  ==========  ==========  ==========
   Macro reads                  39.62       39.62       36.53       36.53
   Macro writes                 18.41       18.41       49.60       49.60
   Macro idle and pins          3.58        3.58        0.06        0.06
   Clock network                26.80       33.06       21.98       26.95
   Register clock pins          33.86       33.86       26.34       26.34
   Register data                24.69       24.66       5.99        6.00
   Logic                        13.95       13.92       0.07        0.07
   Hold and repair buffers      2.23        2.27        1.02        1.02
   Repeaters                    5.18        5.71        0.31        0.45
   Total                        168.32      175.08      141.89      147.01
   ===========================  ==========  ==========  ==========  ==========

The clock network takes 6.26 mW more in the workload, 33.06 mW, near the
sign-off command's 33.30 mW on release 1.2. The macros and the registers'
clock pins are internal power and do not move. ``make peak-power`` gives
the same totals:

.. code-block:: text

   Case        Internal Switching   Leakage     Clock    Macros     Total
   workload       59.37     19.83     0.025     34.26     61.60    175.08
   mbist          32.33      0.56     0.015     27.93     86.18    147.01
   peak_power: peak case workload, 175.08 mW, 218.85 mW at 1.25 times

On the estimate the same lines read 168.32 mW and 141.89 mW, with a
clock figure of 28.00 and 22.95 mW. On the extracted basis the workload
peak is 5.08 mW over release 1.3's target of 170 mW, which it met by 1.68 mW
on the estimate.

4 Drop and current density
==========================

Table 2 gives the worst static drop at 1.25 times each peak, with the five
taps a rail as the only sources (``make ir-check``, both cases).

.. table:: Table 2. Worst static drop at 1.25 times peak, limit 24 mV

   =================  ==========  ==========  ==========  ==========
   Case and rail      Estimated   Extracted   Share       At peak
   =================  ==========  ==========  ==========  ==========
   Workload, VDD      9.91 mV     10.42 mV    0.87%       0.69%
   Workload, VSS      10.94 mV    11.51 mV    0.96%       0.77%
   MBIST, VDD         6.15 mV     6.57 mV     0.55%       0.44%
   MBIST, VSS         6.99 mV     7.43 mV     0.62%       0.50%
   =================  ==========  ==========  ==========  ==========

Every rail meets 2% at 1.25 times peak, and so 1.6% at the peak itself.
Table 3 gives the highest current density on each layer as a share of the
layer's DC limit, against the bar of 70%.

.. table:: Table 3. Highest current density at 1.25 times peak, share of the DC limit

   ===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Layer        Workload VDD            Workload VSS            MBIST VDD               MBIST VSS
   -----------  ----------------------  ----------------------  ----------------------  ----------------------
   \            Estimated   Extracted   Estimated   Extracted   Estimated   Extracted   Estimated   Extracted
   ===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Metal1       57.9%       61.2%       78.9%       83.3%       26.7%       28.9%       37.8%       40.9%
   Via1-Via3    3.4%        3.5%        3.9%        4.1%        1.8%        1.9%        2.1%        2.2%
   Via4         8.0%        8.3%        13.7%       14.2%       6.7%        7.0%        11.5%       11.9%
   Metal5       18.0%       19.0%       21.6%       22.4%       12.4%       12.8%       18.1%       18.8%
   TopVia1      5.4%        5.6%        8.2%        8.5%        4.6%        4.8%        6.9%        7.1%
   TopMetal1    8.6%        9.0%        10.2%       10.6%       7.3%        7.5%        8.6%        8.9%
   ===========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The workload case misses the bar on one VSS Metal1 segment, on both
bases:

.. code-block:: text

   VSS   Metal1          83.3%        70%     829.48    1988.28  u_gain_merge/out_data\[29\]$_DFF_PN0_ (sg13g2_sdfrbpq_2, 0.00 um)
   ir_check: FAIL, VSS Metal1 carries 83.3% of its DC limit at (829.48, 1988.28)

The segment is the 1.4 um of followpin between the flip-flops
``out_data[29]`` and ``out_data[14]`` of gain merge, in the band about
200 um west of its east edge and midway between the stacked vias at
x = 800.08 and 840.08 um. It carries 0.367 mA at 1.25 times peak. The
cells within 45 um of it draw 0.16 mW, so the current is the row's own
current along the followpin, not that of the cells beside it. The nearest
clock leaf buffer (``clkbuf_leaf_60_u_gain_merge\/gated_clk``,
``sg13g2_buf_8``) stands 11.3 um away. An IR run with an equal power on
every instance of release 1.3's placed database put its highest Metal1
density on the same spot, so the spot comes from the grid's shape there
more than from its load. The VDD rail's highest Metal1 segment, at 61.2%,
lies beside the same group of registers (x 847.26, y 1,992.06 um). Every other
layer stays under a third of its limit, and the MBIST case passes.

Meeting the bar on that segment needs 16% less current in it. The grid was
not changed in this run. Stacked vias from TopMetal1 to Metal1 every 20 um
instead of 40 um along the rows of the band's east part would halve the
followpin length that each stack feeds, and Metal2 straps over the
followpins there would take part of the rail's current. Either is a change of the
grid and is reviewed before it is built.

5 Tap currents
==============

Table 4 gives the current through each tap at 1.25 times each peak (``make
tap-currents``). Each figure is an upper bound, since the solution gives no
direction.

.. table:: Table 4. Current through each tap at 1.25 times peak, mA

   ==================  =========  =========  =========  =========  =========  =========  =========  =========
   Tap                 Workload VDD          Workload VSS          MBIST VDD             MBIST VSS
   ------------------  --------------------  --------------------  --------------------  --------------------
   \                   Estimated  Extracted  Estimated  Extracted  Estimated  Extracted  Estimated  Extracted
   ==================  =========  =========  =========  =========  =========  =========  =========  =========
   South-east corner   22.89      23.71      22.09      22.89      19.57      20.28      18.83      19.51
   One quarter         55.29      57.39      55.78      57.92      46.32      48.03      46.89      48.61
   One half            25.94      27.02      24.72      25.74      21.83      22.61      20.82      21.57
   Three quarters      51.15      53.33      56.80      59.20      43.12      44.66      47.84      49.56
   North-east corner   20.15      21.01      23.37      24.37      17.04      17.63      19.69      20.38
   Sum                 175.42     182.46     182.76     190.12     147.88     153.21     154.07     159.63
   ==================  =========  =========  =========  =========  =========  =========  =========  =========

The extracted workload load is 182.37 mA a rail. The largest tap current,
59.20 mA (VSS, three quarters), stays under release 1.1's 65.97 mA, for
which the integration notes size the chip's TopVia2 array.

6 Fault variants
================

Each fault variant ran on the same database and failed as it must:

.. code-block:: text

   peak_power: workload activity reaches 58.9% of the pins, 95% needed
   peak_power: 2000 names of build/power/parasitics/meadowfoam_typ.spef not found (STA-1648, STA-1650)
   peak_power: no parasitics in build/power/fault/spef/missing.spef
   peak_power: 7 names of build/power/fault/spef/lost_name.spef not found (STA-1648, STA-1650)
   peak_power: 1 unannotated and 0 partially annotated nets with build/power/fault/spef/one_net_less.spef
   power_split: FAIL, 2 problems
   power_split: 1 unannotated and 0 partially annotated nets with build/power/fault/spef/one_net_less.spef
   ir_check: FAIL, VDD has no TopMetal1 tap at 0.5 of the height (1285.2 um)
   ir_check: FAIL, build/power/fault/spef/estimated/instance_power_workload.tsv does not name the extracted parasitics of its powers
   tap_currents: build/power/fault/no_vss.lef has no TopMetal1 tap of VSS
   tap_currents: build/power/fault/ir_estimated/load.txt has no parasitics

The renamed copy of ``peak-power-fault`` and ``power-split-fault`` now fails
on the parasitics of its source as well as on its activity. The logger
prints each message 1,000 times at most, so the count of 2,000 names is a
lower bound.

7 Not checked
=============

The flow's own stages that read the files of ``flow/scripts/extract.tcl``
under ``|`` lose the same 1,095 clock nets: the logs of stages ``5_3_eco``,
``5_4_drc`` and ``6_final`` of this build each end their STA-1648 and
STA-1650 warnings at the message limit. Their repair and timing therefore
saw those nets on pin capacitance alone. The stages are inputs of the
layout and were not changed here, and the sign-off command, which
extracts on its own, did not run on this database. The power on the
sign-off basis, the MBIST split on release 1.2's layout and a second
database were not measured.
