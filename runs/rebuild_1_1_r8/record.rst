.. =============================================================================
.. record.rst
.. Run R8, rebuild of release 1.1 on another machine
.. =============================================================================

#################################################
Run R8: Rebuild of Release 1.1 on Another Machine
#################################################

1 Result
========

Run R8 is ``make signoff`` once from a clean clone of commit ``6c372b0``
(release 1.1) with an empty build folder, on another machine of the same
kind as run R7's (15 cores, AMD EPYC, 47 GiB). Run R7's machine had been
shut down, and this one started with an empty cache, so nothing of run R7
was at hand. The sign-off command gives:

.. code-block:: text

   SIGNOFF PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``signoff run signoff/meadowfoam.toml --release`` on the same build
folder (729 s) gives:

.. code-block:: text

   SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every database from synthesis to ``6_final.odb`` equals run R7's byte for
byte (section 3), and the figures file that ``--record`` wrote in the
clone equals the ``runs/signoff.csv`` recorded from run R7. Release 1.1
thus rebuilt on a second machine to the same layout and the same verdict.

.. figure:: ../release_1_1_r7/layout.png
   :width: 60%

   Routed layout of run R7. ``make layout-image`` on run R8's GDS gave this
   picture byte for byte (SHA-256 prefix ``081be5eb122384f0``).

2 Run R8
========

Run R8 started at 10:48 on the machine's 15 cores with the flow's thread
counts as committed (8, and 14 in detailed routing). A CI check of commit
``ed5e40b`` (documents only after ``6c372b0``) ran beside its first
8 minutes and passed 9 of 9 steps in 480 s; nothing else ran beside the
flow. The GDS was written after 2 hours 9 minutes, and ``make signoff``
ended after 9,917 s (2 hours 45 minutes) with exit status 2, from the
listed reverse-offset scan shift. After run R8, with nothing else running
on the machine, CI (``.ci/run`` on a clean clone with an empty HOME) took
423 s at ``f9bd840`` (9 of 9 steps, flow to placement 352 s) and 385 s at
release 1.0's ``5f46f53`` (7 of 7 steps, flow to placement 311 s). Table 1 gives the stage times beside run
R7's. Every stage but ``5_5_touch`` was faster, the ECO stage most.

.. table:: Table 1. Stage times of runs R7 and R8 (``stage time`` of each log)

   =================  =========  =========
   Stage              Run R7     Run R8
   =================  =========  =========
   ``1_synth``        98 s       54 s
   ``3_1_global``     231 s      156 s
   ``3_2_detail``     143 s      123 s
   ``4_cts``          414 s      343 s
   ``5_1_groute``     531 s      361 s
   ``5_2_route``      620 s      509 s
   ``5_3_eco``        4,701 s    3,583 s
   ``5_4_resize``     868 s      800 s
   ``5_5_touch``      384 s      388 s
   ``5_6_touch``      390 s      377 s
   ``5_7_fix``        605 s      561 s
   ``5_8_touch``      414 s      377 s
   ``make signoff``   11,590 s   9,917 s
   =================  =========  =========

3 Databases
===========

Table 2 gives the SHA-256 prefixes. ``1_synth.v`` holds the clone's source
paths (8,944 of them): with ``/work/rel8`` written as run R7's
``/work/rel7`` it equals run R7's file.

.. table:: Table 2. Databases of runs R7 and R8

   ===================  ====================  ====================
   File                 Run R7                Run R8
   ===================  ====================  ====================
   ``1_synth.v``        ``1f5ae4181e2a599c``  ``ca4cb4b150b9f84b``, ``1f5ae4181e2a599c`` with run R7's paths
   ``2_6_pdn.odb``      ``ae2eafaf99a3d12b``  the same
   ``3_2_detail.odb``   ``3ec5ef584a1c8199``  the same
   ``4_cts.odb``        ``c3ff69ec0120d805``  the same
   ``5_2_route.odb``    ``93c58ca94a05a8b6``  the same
   ``5_3_eco.odb``      ``27fee329a4545eae``  the same
   ``5_4_resize.odb``   ``222f1cff0a2b7570``  the same
   ``5_6_touch.odb``    ``3c969746f6232ac3``  the same
   ``5_7_fix.odb``      ``aeea4fa5c7146d3c``  the same
   ``5_8_touch.odb``    ``0476948e174a200d``  the same
   ``6_final.odb``      ``0476948e174a200d``  the same
   ``meadowfoam.gds``   ``f71a7ecbd0ecf053``  ``2570b6c14b1b7c47``
   ===================  ====================  ====================

The GDS differs in its plain SHA-256 because the stream writer stamps the
library and each structure with the time of writing (BGNLIB and BGNSTR
records). ``make gds-digest`` (``scripts/gds_digest.py``) hashes the stream
with those dates set to zero. On run R8's GDS it gives
``c7a75935d6a7fd13036bf27522ff7ac0e94c2d7741a39a6ccea481eea1d174c9``. A second stream of
the same ``6_final.odb``, written 37 minutes later with the same command, has another plain
SHA-256 (``5eacae238175fbf6``) and the same digest. Run R7's GDS went with
its machine, so its digest was not taken, and run R7's plain SHA-256 in
the Run R7 record cannot be compared with a rebuild. The digest above is
the one to compare a rebuild's GDS with. The script refused a copy cut off
after 1,000,000 bytes and a missing file (exit status 1), and a copy with
one bit changed gave another digest.

4 Figures
=========

The figures of run R8 are run R7's, since the databases are the same. The
sign-off command's recorded figures (setup +0.231 ns, hold +0.0496 ns,
179.889 mW, 53,860 cells after synthesis, 4,315,323 um of wire) equal
those of run R7. Of the own checks, the clock report (``clk`` 3.445 ns of
insertion and 0.781 ns of skew at the slow corner), the workload peak
(194.22 mW) and the drop at 1.25 times that peak (10.40 mV on ``VDD``,
11.43 mV on ``VSS``) were read and equal run R7's. The other own checks'
figures were not compared one by one.

5 Own checks
============

The own checks gave run R7's verdicts: every one passes but the listed
scan shift with ``tck`` half a period late, and every damaged copy fails
as it must.

6 What this does not show
=========================

Both machines were of one kind, with the same tools and kit. The detailed
placement stage still calls the tool's mirroring step, whose order depends
on memory addresses (README, section Repeatability); it gave the same
database on both machines here, which shows that the hazard did not strike
twice, not that it is gone. A machine of another kind or other tool
versions were not tried.
