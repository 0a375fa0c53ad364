.. =============================================================================
.. record.rst
.. Run R10, release 1.2
.. =============================================================================

#################################
Run R10: Release Run of 1.2
#################################

1 Result
========

Run R10, the release run of release 1.2, is ``make signoff`` once from a
clean clone of commit ``cba0cb3`` with an empty build folder, on a machine
that started with nothing of earlier runs at hand. The sign-off command,
with ``--record``, gives:

.. code-block:: text

   SIGNOFF PASS meadowfoam: 30 passed; not applicable: rebuilt, levels, faults, record

and ``signoff run signoff/meadowfoam.toml --release`` on the same build
folder, started once the recorded run had ended, while the last group of
own checks still ran, gives in 14 minutes:

.. code-block:: text

   SIGNOFF PASS meadowfoam: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is therefore signed off on run R10. ``frozen`` passes with
release 1.1's rebuilt ``6_final.odb`` as its start, keeping the base
layers, ports, pins, pin order, outline and TopVia1 to TopMetal2, with no
cell left out; ``equiv`` and ``rtl`` pass against the changed RTL. Every
own check passes but the listed scan shift with ``tck`` half a period late,
as on run R7. ``make signoff`` ended after 2 hours 57 minutes (10,640 s)
with exit status 2 from that listed shift.

Commit ``cba0cb3`` holds the flow of the release candidate ``a746c0d``;
the commits between change only documents. Run R9, the first release run
of ``a746c0d``, rebuilt the same base and wrote the same ``7_1_metal.odb``,
and its ``--release`` run gave SIGNOFF PASS with 31 checks, but it ran
beside the recorded run, which the kernel's out-of-memory killer stopped
(9.3 GB resident), so run R9 has no recorded figures and no verdict of
``make signoff``. Run R10 ran one sign-off run at a time.

.. figure:: layout.png
   :width: 60%

   Routed layout of run R10 (``scripts/layout_image.py`` on its GDS).

.. figure:: change.png
   :width: 60%

   The metal and vias of run R10's GDS that differ from its rebuilt
   release 1.1 GDS, widened by 3 um (``make change-image``; 1,789.0 um2).

2 Run R10
=========

Run R10 started at 21:28 on the machine's 15 cores with the flow's thread
counts as committed (8, and 14 in detailed routing). The flow's example
design, built on 2 threads for the report of section 6, ran beside its
first stages; nothing else ran beside it until the GDS, which it reached
after 2 hours 19 minutes. After the GDS, the block's own fill and its
density check (``make metal-fill``, ``make check-metal-fill``) ran beside
the sign-off command, the fill's timing estimate and ``make
adjust-rc-report`` beside the own checks' last group and the
``--release`` run, and the kit's DRC on the filled GDS and the fill of the
rebuilt release 1.1 GDS after them. Table 1 gives the stage times.

.. table:: Table 1. Stage times of run R10 (``stage time`` of each log)

   =================  =========  =========
   Stage              Run R10    Run R7
   =================  =========  =========
   ``1_synth``        41 s       98 s
   ``3_1_global``     104 s      231 s
   ``3_2_detail``     116 s      143 s
   ``4_cts``          319 s      414 s
   ``5_1_groute``     513 s      531 s
   ``5_2_route``      550 s      620 s
   ``5_3_eco``        3,992 s    4,701 s
   ``5_4_resize``     812 s      868 s
   ``5_5_touch``      369 s      384 s
   ``5_6_touch``      354 s      390 s
   ``5_7_fix``        516 s      605 s
   ``5_8_touch``      339 s      414 s
   ``6_final``        49 s
   ``7_1_metal``      160 s
   ``7_2_final``      49 s
   =================  =========  =========

``scripts/base_check`` held the base to run R7's prefixes before the
change: ``3_2_detail.odb`` ``3ec5ef584a1c8199``, ``4_cts.odb``
``c3ff69ec0120d805``, ``5_6_touch.odb`` ``3c969746f6232ac3`` and
``6_final.odb`` ``0476948e174a200d``, all as recorded. Every other base
database that Table 4 of the Run R7 record lists is also equal to run
R7's (``1_synth.v`` holds the clone's source paths and was not compared). The own check ``metal-repeat`` ran the metal stage a second time
from the same base and wrote the same database. Table 2 gives the
SHA-256 prefixes.

.. table:: Table 2. Databases of run R10

   ==========================  ====================  ==============================
   File                        Run R10               Earlier
   ==========================  ====================  ==============================
   ``2_6_pdn.odb``             ``ae2eafaf99a3d12b``  run R7
   ``3_2_detail.odb``          ``3ec5ef584a1c8199``  run R7
   ``4_cts.odb``               ``c3ff69ec0120d805``  run R7
   ``5_2_route.odb``           ``93c58ca94a05a8b6``  run R7
   ``5_3_eco.odb``             ``27fee329a4545eae``  run R7
   ``5_4_resize.odb``          ``222f1cff0a2b7570``  run R7
   ``5_6_touch.odb``           ``3c969746f6232ac3``  run R7
   ``5_7_fix.odb``             ``aeea4fa5c7146d3c``  run R7
   ``6_final.odb``             ``0476948e174a200d``  run R7
   ``7_1_metal.odb``           ``343b5e2a79b5068e``  trial M3 and run R9
   ``7_1_metal_repeat.odb``    ``343b5e2a79b5068e``  the same run's first
   ``7_2_final.odb``           ``343b5e2a79b5068e``
   ==========================  ====================  ==============================

The GDS digests without the stream writer's dates (``make gds-digest``)
are ``c7a75935d6a7fd13`` for the rebuilt release 1.1 GDS
(``build/base/meadowfoam.gds``), the same as run R8's release 1.1 GDS,
and ``9a9062d2a9b1a143`` for release 1.2's GDS.

3 Figures against release 1.1
=============================

Table 3 gives run R10's figures beside run R7's. Figures come from the
sign-off command and the own checks of each run.

.. table:: Table 3. Runs R7 and R10

   ==============================================  =============================  =============================
   Figure                                          Run R7 (release 1.1)           Run R10 (release 1.2)
   ==============================================  =============================  =============================
   Sign-off command, recorded run                  PASS, 29 passed                PASS, 30 passed (``frozen`` now applies)
   Setup, slow, ``func`` / ``bist`` / ``shift``    +0.231 / +0.339 / +0.336 ns    +0.2311 / +0.3388 / +0.3359 ns
   Hold, fast, ``func`` / ``bist`` / ``shift``     +0.050 / +0.053 / +0.050 ns    +0.0496 / +0.0527 / +0.0496 ns
   Hold, typical and slow, ``func``                +0.100, +0.181 ns              +0.0996, +0.1811 ns
   Worst through the change, hold fast                                            +0.0879 ns ``func``, +0.0774 ns ``bist``
   Worst through the change, setup slow                                           +2.588 ns ``func`` and ``bist``
   Slew, capacitance, closest pins                 0.526 ns of 0.595, 56.8 fF     0.5261 ns of 0.5952, 56.78 fF of 64
   Cells after synthesis (equivalence reference)   53,860                         53,887 (the changed RTL)
   Instances, filler cells included                231,390                        231,390, the same
   Timed endpoints                                 75,402                         75,414
   Wire length                                     4,315,323 um                   4,321,894 um
   Nets rerouted (``frozen``)                                                     74
   ``clk`` insertion and skew, slow                3.445, 0.781 ns                3.445, 0.781 ns
   Peak power, workload / MBIST                    194.22 / 141.88 mW             194.23 / 141.89 mW
   Clock tree power, workload                      26.37 mW                       26.37 mW
   Sign-off basis power, clock                     179.89 mW, 33.30 mW            179.91 mW, 33.30 mW
   Drop at the workload's power (sign-off)         9.07 mV (0.76%)                9.08 mV (0.76%)
   Drop at 1.25 times peak, workload               10.40 / 11.43 mV               10.40 / 11.43 mV
   Drop at 1.25 times peak, MBIST                  6.09 / 6.81 mV                 6.09 / 6.82 mV
   Metal1 current density, VDD / VSS               65.0% / 59.7%                  65.0% / 59.8%
   Clock pair window, fast, lag / lead             0.350 / 0.353 ns               0.352 / 0.353 ns
   Clock pair window, slow, lag / lead             0.649 / 1.081 ns               0.640 / 1.081 ns
   Largest tap current, VDD / VSS                  63.24 / 65.97 mA               63.24 / 65.98 mA
   Strict antenna deck, gates over 200 / 220       4 / 0                          4 / 0
   ==============================================  =============================  =============================

Slack is that of release 1.1 on the same paths in every mode and corner.
The worst paths through the change keep +0.0774 ns of hold or more at the
fast corner, over the repair margin of +0.05 ns. The wire length grows by
6,571 um with the changed nets' routing, and the timed endpoints by 12,
among them the data and reset inputs of the two spare flip-flops; the
others were not traced. The sign-off command counts 74 nets rerouted;
its ``--only`` run on trial M3, whose database is the same, counted 73,
and the difference was not traced.
The slow corner's clock pair lag fell by 9 ps on the path from the register
file's settings to ``u_stream_in/input_data[31]``, whose ``tvalid`` input
now carries the stall term's wire (Trials M1 to M3 record, section 4).
The power figures move by 0.01 to 0.02 mW, the changed nets' switching,
and the drop by 0.01 mV on VSS. None falls under a limit or a margin.

4 Masks, density and fill
=========================

``make mask-diff`` on run R10 compared the rebuilt release 1.1 GDS with
release 1.2's on 34 layers: 9 differ, every one a metal or via mask, with
the areas of trial M3 to the hundredth of a square micrometre (Metal1
0.19, Via1 3.20, Metal2 372.35, Via2 12.67, Metal3 667.86, Via3 3.43,
Metal4 787.14, Via4 0.79 and Metal5 36.93 um2), and all 231,390 placed
cells in place. Its copy with one more Metal2 rectangle lists Metal2 alone,
and its copy with one cell moved fails on Activ, GatPoly, Cont, pSD and
NWell.

``make metal-density`` on release 1.2's GDS (Table 4) gives release
1.1's figures (run R7) within 0.04 points in every column.

.. table:: Table 4. Metal density of release 1.2's routed GDS, run R10

   ===========  ========  =============  ============  ==============  =============  ===================
   Layer        Block     Worst window   Least window  Block, kit's    Worst, kit's   Least window, kit's
                                                       fill            fill           fill
   ===========  ========  =============  ============  ==============  =============  ===================
   Metal1       26.81%    34.48%         21.32%        27.92%          35.07%         21.73%
   Metal2       17.41%    33.34%         6.92%         22.90%          35.34%         11.67%
   Metal3       20.83%    38.35%         9.74%         24.01%          38.71%         12.18%
   Metal4       20.72%    40.90%         6.14%         25.41%          43.46%         11.30%
   Metal5       54.03%    72.45%         46.24%        56.27%          72.97%         47.44%
   TopMetal1    21.15%    23.50%         19.65%        26.61%          29.26%         23.47%
   ===========  ========  =============  ============  ==============  =============  ===================

``make metal-fill`` drew release 1.2's own fill from its GDS and database
in 190 s, with 5,250 nets guarded in ``func``, 3,858 in ``bist`` and
1,754 in ``shift``, 1,752 of them clock nets, as on release 1.1's layout
but for 64 more in ``func``. ``make check-metal-fill`` on the filled GDS meets every
minimum and maximum (Table 5), and its ``-fault`` variant on the routed GDS
fails on Metal2 (17.41% block, 6.92% least window), as it must.

.. table:: Table 5. Release 1.2 filled, run R10 (``make check-metal-fill``)

   ===========  ========  =============  ==============  ==========  ==========
   Layer        Block     Least window   Densest window  Shapes      Fill area
   ===========  ========  =============  ==============  ==========  ==========
   Metal1       41.45%    38.55%         42.08%          94,468      688,957 um2
   Metal2       40.66%    31.13%         43.62%          111,735     1,094,310 um2
   Metal3       40.21%    30.68%         43.50%          86,640      911,964 um2
   Metal4       48.03%    37.81%         53.40%          111,913     1,285,476 um2
   Metal5       54.03%    46.24%         72.45%          not filled
   TopMetal1    42.66%    40.13%         43.56%          13,306      1,012,065 um2
   ===========  ========  =============  ==============  ==========  ==========

The closest figures are Metal3's block, 5.21 points over its 35% minimum,
and Metal3's least window, 5.68 points over 25%. ``make metal-fill-timing``
on release 1.2's database and fill, with grounded fill as an upper bound,
gives setup at the slow corner -0.063 ns in ``func`` (+0.2311 to
+0.1677 ns), -0.045 ns in ``shift`` and -0.054 ns in ``bist``, and hold at
the fast corner +0.0470 ns in ``func`` and ``bist``. The change of each
mode's worst slack equals that of release 1.1's fill (integration notes,
Table 17) to the millisecond; the largest loss at one of the listed
endpoints is 0.246 ns in ``func`` and ``bist``, against 0.233 ns there.
The kit's DRC on the filled GDS (``make metal-fill-drc``) is given in
section 5.

5 Own checks
============

Every own check passes but the listed scan shift with ``tck`` half a period
late: the base hashes and the damaged hash list; the metal stage's repeat
and the base against the change; the mask comparison and the moved cell;
the register tests on the final netlist (the register map, byte strobes,
read-only and unmapped addresses, concurrent access, frame settings,
status clear and the seven groups of ``in_stall``, 0 failed) and on
release 1.1's database, which fail as they must; the gate proof and its
damaged copy; reset X and its damaged RTL; the scan shifts, eight chains,
with the cut chain and the dropped enable failing as they must; the netlist
MBIST and its planted faults; the clock report; peak power and both IR
cases with their damaged copies; the hand-off views and their damaged
copy; the clock pair skew and window with release 1.0's bounds failing;
tap currents; the metal change timing and its run without views; the
strict antenna deck (4 gates between 200 and 220, none above) with its
copy without diodes; and the metal density with its dense copy.

``make metal-timing`` gives every mode's worst setup and hold at each
corner equal to the sign-off command's to the tenth of a picosecond, each
mode read from its own constraint files in a session of its own.

``make metal-fill-drc`` on release 1.2's filled GDS (the kit's main and
density decks without the extra rules, 4 threads) took 2,583 s and
reported the three rules of release 1.1's filled GDS and no other:
``metal1_pin_Offgrid`` 16 markers in the kit's SRAM macro, ``AFil.g`` 1
(Activ under its global minimum, a base layer that release 1.2 keeps) and
``TM2.c`` 1 (the block draws no TopMetal2); the target passes on that
list (integration notes, Table 16).

Release 1.1's rebuilt GDS was filled by the same settings on run R10's
build folder (``make metal-fill`` with ``FILL_GDS`` and ``FILL_ODB`` of
``build/base``) and compared with release 1.2's filled GDS by
``scripts/mask_diff.py``: 45 layers compared, 14 differ, the 9 of section
4 and the filler datatype of Metal1 (223.27 um2), Metal2 (2,932.99),
Metal3 (3,218.43), Metal4 (3,494.56) and TopMetal1 (44.80 um2 in 2 shapes
at x 105 to 109 um, y 2,089 to 2,177 um, over changed Metal5 wires of
nets that the fill guards in every mode). The integration notes, section
15, say what that means for the TopMetal1 mask.

6 The repair rounds' fast parasitics
====================================

``make adjust-rc-report`` runs ``flow/scripts/extract.tcl``, which gives
the repair rounds of stages ``5_3_eco`` to ``5_8_touch`` their slow and
fast parasitics, on run R10's ``6_final.odb`` and compares each net with a
nominal extraction of the same database. Over 62,956 nets, the slow
file carries 1.1200 times the nominal capacitance and the fast file
0.7857 times, every net alike; on the flow's example design the ratios
are the same. The script means
1.12 and 0.88: its second ``adjust_rc`` takes 0.88 / 1.12 on the belief
that each call scales the last adjusted values, and each call scales the
extracted ones. The repair rounds of releases 1.0 and 1.1 therefore
repaired hold at the fast corner on 21% less wire capacitance than
nominal, not 12%. The sign-off command extracts on its own, and its fast
hold (+0.0496 ns) stands on that. The script is an input of release 1.1's
base stages, so it stays as it is in a metal revision; the next all-layer
release corrects it.

7 Not done
==========

The kit's DRC with its extra rules was not run on the filled or unfilled
GDS at this size. The effect of the fast parasitics of section 6 on the
repair rounds' choices was not measured.
