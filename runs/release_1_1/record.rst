.. =============================================================================
.. record.rst
.. Run R6, release 1.1
.. =============================================================================

###################################
Run R6: Release Run of Release 1.1
###################################

1 Result
========

Run R6, the release run of release 1.1, is ``make signoff`` once from a
clean clone of commit ``3355419`` with an empty build folder, beside the
project's locked files. The sign-off command gives:

.. code-block:: text

   SIGNOFF FAIL meadowfoam (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1 was therefore not signed off on this run. Run R7 (Run R7
record), the second release run of release 1.1 at commit ``6c372b0``, adds
a stage for both failures and signs it off. Two nets fail, each for a cause that section 5 gives:
one BIST command net is over the slew limit in every mode, and one white
reconstruction path misses setup in ``func`` at the slow corner by
0.138 ns. ``signoff run --release`` was not run, since its bars cannot pass
on a run that fails two checks. Every own check passes but the listed scan
shift with ``tck`` half a period late.

.. figure:: layout.png
   :width: 60%

   Routed layout of run R6 (``scripts/layout_image.py`` on its GDS).

2 What changed since release 1.0
================================

Release 1.1 keeps the outline, pins, macros, grid, modes and every locked
limit of release 1.0. Table 1 lists the changes that run R6 builds.

.. table:: Table 1. Changes of release 1.1

   ==================================  =========================================================================
   Change                              Where
   ==================================  =========================================================================
   One clock-gate level                ``rtl/beat_window.sv`` and the three units that use it
   Tree stage repeats                  ``flow/scripts/cts.tcl``, mirroring in Tcl with ties in database order
   Delay cells in the tree's chains    ``flow/scripts/cts.tcl``, ``delay_pin`` and the tree builder's chains
   Spare cells                         ``flow/scripts/spares.tcl``, stage ``3_1_spares``
   Repair in every mode, with margins  ``flow/scripts/eco_common.tcl`` and the four repair rounds
   Clock pair window                   ``flow/clock_pair_window.sdc``, read by the repair rounds only
   New own checks                      gate proof, metal density, clock pair window
   ==================================  =========================================================================

3 Why the tree stage did not repeat
===================================

Release 1.0's tree stage mirrored 29,000, 28,999, 28,998, 28,999 and 28,999
cells from one placement in runs R1 to R5, and a rebuild on another machine
had run R5's ``3_2_detail.odb`` (``896a96d7278bb6c2``) but another
``4_cts.odb`` (``0009e95306734341``, run R5 ``4535d3cf3be77824``). The
unmodified stage ran four times here from run R5's ``3_2_detail.odb`` at 8
threads, two at a time.

.. table:: Table 2. Unmodified tree stage from run R5's placement

   ======  ======================  ==============================================
   Run     ``4_cts.odb``           Condition
   ======  ======================  ==============================================
   A       ``298c9128a49759bc``    8 threads
   B       ``4535d3cf3be77824``    8 threads (run R5's)
   C       ``298c9128a49759bc``    8 threads, database written after each step
   D       ``ee26b46bdcff972d``    8 threads, database written after each step
   E, F    ``4535d3cf3be77824``    1 thread
   K       ``0009e95306734341``    8 threads, ``MALLOC_ARENA_MAX=1``
   ======  ======================  ==============================================

Runs C and D wrote equal databases after each of the first 13 steps, up to
the detailed placement after hold repair (``a641a0f0072a5210``), and first
differed after ``optimize_mirroring``, in the orientation of two chained
tree buffers. Every log printed ``Mirrored 28999 instances``. Two
``write_db`` calls of one loaded database give the same file, and the
folder path and the time change nothing. Run K gave exactly the other
machine's database. ``optimize_mirroring`` keeps its nets in a hash map
keyed by the net's address and sorts them by wire length with an unstable
sort, so nets of equal length are visited in address order, and the greedy
flip depends on that order. The addresses of the nets made by the tree and
the repairs change with the allocator's state after the multithreaded
steps. The same step on a freshly read copy of the database repeated six
times, so the stage result depends on the allocator, not on the thread
count.

The stage now runs the same greedy flip in Tcl, with nets ranked by wire
length and ties kept in database order (Tcl's sort is stable), supply nets
and nets of over 100 pins left out as in the tool. On the step-13 database
it mirrors 28,998 cells, from 3,847,817.1 to 3,781,946.5 um of wire, as the
tool did there. The fixed stage wrote ``1a3d55eb2f9d1c59`` in five runs from
run R5's placement: twice side by side at 8 threads, once from the
committed text, once at 1 thread and once at 8 threads under
``MALLOC_ARENA_MAX=1``. Another machine was not tried. The detailed
placement stage still calls ``optimize_mirroring`` after its setup repair,
and its database has repeated in every run so far, but it carries the same
hazard.

4 Clock tree attempts
=====================

The aim is a ``clk`` insertion delay of at most 2.5 ns and a skew of at
most 0.4 ns among the registers at the slow corner (own clock report). Four
trials came before run R6. Trial T1 ran the new RTL with the spare cells
through the tree stage of release 1.0. Trials V1 to V4 ran variants of that
stage on trial T1's placement at 4 threads, and trials J1 to J9 ran the
delay-cell versions of the stage on run R5's placement. Table 3 gives what
the stage's own report read on each, with placement parasitics.

.. table:: Table 3. Tree stage trials, ``clk`` at the slow corner, placement parasitics

   =========  ======================================================  ==============  ===============
   Run        Tree stage                                              Mean insertion  Skew
   =========  ======================================================  ==============  ===============
   R5         release 1.0 (RTL with two gates in series)              3.427 ns        0.475 ns
   T1         release 1.0's stage on the new RTL and spare cells      3.514 ns        0.656 ns
   V1         T1 with ``-delay_buffer_derate 0``                      3.534 ns        0.658 ns (1)
   V3, V4     T1 with the tree builder's balancer off, as built       2.994 ns        1.976 ns (1)
   J5         delay cells, on run R5's placement                      3.478 ns        0.455 ns
   R6         release 1.1's stage                                     3.553 ns        0.687 ns
   =========  ======================================================  ==============  ===============

(1) After the gate branches were adjusted (V1) or as the tree builder left
them (V3, V4), before repair.

The first attempt is the RTL change itself. With one gate level the tree
builder's balancer still inserted 71 delay buffers (67 in run R5), and the
deepest branch did not get shorter, so the nested gate was not what set
the depth. The second attempt builds the delays of the project's own
balancing and the middle of the tree builder's longer chains from the
kit's delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, 0.22 to 0.58 ns
each at the slow corner, against 0.10 ns for ``sg13g2_buf_16``). On run
R5's placement it replaced 40 ``sg13g2_buf_16`` of the project's chains by
24 cells and 34 of the tree builder's 57 by delay cells, and the clock
power at the typical corner with default activity fell from 30.69 to
29.58 mW, with the insertion delay 0.05 ns higher. The third attempt turns
the tree builder's balancer off (``-no_insertion_delay``) to find the
natural depth of each branch. As built, the ungated registers arrive at
1.68 to 2.13 ns and the gated branches at 2.68 to 3.65 ns, the line
buffers' and gain merge's the latest. The top tree treats the ten gates as
sinks among the registers, and the gate of ``u_raw_linebuf`` lies at
(978, 2083) um, 0.93 mm from the repeater at (972, 1157) um that feeds it,
so 0.64 ns of that branch is one wire. Run V2 took that tree through the
whole stage and needed 1,394 hold buffers, so it was not adopted. Setting
the tree builder's macro clustering to one sink (V4) changed nothing, and
neither did ``-delay_buffer_derate 0`` (V1).

The aim therefore needs shorter gated branches, not a better balance: each
gate placed at the centre of its registers and fed by a leaf of its own
from the top tree. That is a placement and tree structure change that was
not tried in this release.

5 Run R6
========

Run R6 started at commit ``3355419`` on the machine's 15 cores with the
flow's thread counts as committed (8, and 14 in detailed routing), while
trials of the same job ran beside it (load averages up to 31 during
placement and the tree stage). It reached the GDS after 2 hours 20 minutes
and ended its own checks after about 3 hours 10 minutes. Table 4 gives the
stage times that differ most from run R5's.

.. table:: Table 4. Stage times of run R6 (``stage time`` of each log)

   =================  =========  =========
   Stage              Run R6     Run R5
   =================  =========  =========
   ``3_2_detail``     307 s      117 s
   ``4_cts``          531 s      337 s
   ``5_2_route``      610 s      519 s
   ``5_3_eco``        4,503 s    2,911 s
   ``5_4_resize``     854 s      662 s
   ``5_5_touch``      436 s      288 s
   ``5_6_touch``      397 s      132 s
   =================  =========  =========

The repair rounds now time three modes at two corners, each mode's budgets
resolved in sessions of its own, which adds about 20 minutes to the ECO
stages on an idle machine (a trial on run R5's routed database, E16, took
5,220 s for the four rounds against run R5's 3,993 s). The rest of the
difference is the load beside the run.

The SHA-256 of the run's databases, for comparison with a rebuild, begin
as follows. ``1_synth.v`` holds the clone's source paths, so it differs
with the folder, and the databases from floorplan on do not.

.. table:: Table 5. Databases of run R6

   ==================  ====================
   File                SHA-256 (first 16)
   ==================  ====================
   ``1_synth.v``       ``defc0c1258152aac``
   ``3_2_detail.odb``  ``3ec5ef584a1c8199``
   ``4_cts.odb``       ``c3ff69ec0120d805``
   ``6_final.odb``     ``3c969746f6232ac3``
   ``meadowfoam.gds``  ``82efa959cc7b9122``
   ==================  ====================

5.1 The repair rounds
---------------------

Table 6 follows the ``func`` mode at the slow corner and the worst hold
over the scenes through the rounds, in each round's own view on its own
extraction.

.. table:: Table 6. Repair rounds of run R6, ``func``

   ======================================  ==============  ==================
   Point                                   Setup, slow     Hold, worst scene
   ======================================  ==============  ==================
   ``5_3_eco`` before repair               -0.072 ns       -0.191 ns
   ``5_3_eco`` after its routing           -0.043 ns       -0.054 ns
   ``5_4_resize`` after repair             +0.200 ns       -0.054 ns
   ``5_4_resize``, new nets unrouted       -0.025 ns       +0.051 ns
   ``5_4_resize`` after routing            -0.138 ns       -0.117 ns
   ``5_5_touch`` after routing             -0.138 ns       +0.051 ns
   sign-off command                        -0.138 ns       +0.037 ns
   ======================================  ==============  ==================

The second round met setup with its 0.2 ns margin, lost 0.225 ns when its
hold buffers joined the netlist, and another 0.113 ns when its changed nets
were routed. The touch rounds repair design rules and hold only. The
sign-off command reads the flow's last figure to the picosecond.

5.2 Setup in ``func``
---------------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13776 ns (at least 0), u_white_recon/u_window/out_win[144]$_DFF_PN0_/Q
        to u_white_recon/gradient_1[15]$_DFF_PN0_/D; 3 of 19092 endpoints miss, by 0.2318 ns in all

The path runs 39 cells through white reconstruction's gradient sum. Its
launch register sits behind the window's gate (clock at 3.644 ns) and its
capture register behind the unit's gate (3.336 ns), so the clock takes
0.308 ns from it. In run R5 the two gates were in series and the same kind
of path met +0.153 ns. The flow balances each gate branch to the register
mean, not to the branches it talks to, and the window branches of white
and color reconstruction came out latest (Table 3 of section 4 and the
clock report). A fix needs the window branch brought to its unit's branch
in the tree stage, or setup repair with a margin that survives its own
routing.

5.3 Slew on one BIST command net
--------------------------------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_raw_linebuf/u_hg_even/u_collar/bist_addr[0]$_DFF_PN0_/D 2.714 ns (at most 2.507)

``wire8420`` (``sg13g2_buf_8``) at (1,416, 321) um drives the address bit 0
of five collars from (1,426, 726) to (1,413, 2,279) um, up the gap between
the two macros of each pair, with nine antenna diodes: 0.90 pF. The path
has 4.0 ns of setup slack. The design-rule pass looks for a point off the
macros on the straight line from the driver to the centre of the far
loads, finds none in that gap, and puts its buffer beside the driver,
which does not shorten the wire. A fix is a chain of repeaters placed beside
the loads, in the channels, which the pass does not yet make.

5.4 Figures against release 1.0
-------------------------------

Table 7 gives run R6's figures beside run R5's. The README's table gives
the rest, with the cause of every figure that got worse.

.. table:: Table 7. Runs R5 and R6

   ==============================================  =============================  =============================
   Figure                                          Run R5 (release 1.0)           Run R6 (release 1.1)
   ==============================================  =============================  =============================
   Sign-off command                                PASS, 29 passed                FAIL, 27 passed
   Setup, slow, ``func`` / ``bist`` / ``shift``    +0.153 / +0.165 / +0.349 ns    -0.138 / +0.075 / +0.236 ns
   Hold, fast, ``func`` / ``bist`` / ``shift``     +0.023 / +0.023 / +0.039 ns    +0.037 / +0.037 / +0.050 ns
   Cells after synthesis, placed                   53,717, 62,210                 53,860, 64,212
   Utilization                                     56.3%                          56.9%
   ``clk`` insertion and skew, slow                3.333, 0.542 ns                3.444, 0.497 ns
   Clock tree power, workload, typical             27.73 mW                       26.19 mW
   Peak power, workload / MBIST                    195.06 / 143.35 mW             194.03 / 141.73 mW
   Sign-off basis power, clock                     180.53 mW, 34.38 mW            179.66 mW, 33.08 mW
   Drop at 1.25 times peak, workload               10.24 / 11.41 mV               10.34 / 11.41 mV
   Metal1 current density, VDD / VSS               67.2% / 55.9%                  64.8% / 59.6%
   Clock pair window, fast, lag / lead             0.138 / 0.326 ns               0.350 / 0.353 ns
   Largest tap current, VDD / VSS                  63.71 / 66.19 mA               63.17 / 65.90 mA
   Strict antenna deck, gates over 200 / 220       10 / 0                         4 / 0
   Wire length                                     4,271,670 um                   4,308,483 um
   ==============================================  =============================  =============================

The clock tree's power fell by 1.54 mW at the peak and by 1.30 mW on the
sign-off basis. It comes from the delay chains: the project's 40
``sg13g2_buf_16`` and 34 of the tree builder's became delay cells. The
clock gate level itself did not shorten the tree (section 4).

Every own check passes but the listed scan shift with ``tck`` half a period
late: the gate proof and its damaged copy, reset X, the scan shifts (eight
chains of 1,101 and 1,102 flip-flops, the spare flip-flops on none), the
netlist MBIST and its planted faults, the clock report, peak power and
both IR cases with their damaged copies, the views, the clock pair window
and its release 1.0 bounds, tap currents, the strict antenna deck with its
copy without diodes, and the metal density with its dense copy. ``make
signoff`` ended with exit status 2 after 11,112 s.

5.5 Trial F12: a fix stage on run R6's database
-----------------------------------------------

``flow/scripts/eco_fix.tcl`` (``make fix``, stage ``5_7_fix``, not in the
chain to the GDS) ran once on a copy of run R6's ``5_6_touch.odb``. It
chains ``sg13g2_buf_8`` repeaters along every net over the slew margin,
each beside the nearest load more than 400 um beyond the one before, and
repairs setup by sizing and pin swaps alone. On run R6 it put three
repeaters on the ``bist_addr[0]`` net and three on the ``bist_en`` net of
the same collars, and two more that only repeat a repeater (the version
that ran did not mark a chain's new nets as done; the committed script
does, and has not run since). Pin swaps brought ``func`` setup from -0.138
to +0.117 ns before routing, and the routing of the changed nets took it
to -0.057 ns. The sign-off command on that database (``--only
electrical,slack``) passed every electrical item, with the slew row of
``signoff/pending`` then matching nothing, and read setup -0.057 ns on two
endpoints of the same path. The stage therefore mends the slew and not
yet the setup.

6 Findings on release 1.0
=========================

The flow's own setup view after release 1.0's stage ``5_6_touch`` read
-0.159 ns with both scan controls free, against +0.153 ns in the sign-off
command's ``func``. Loaded as that stage loaded it, run R5's
``5_6_touch.odb`` gives the same -0.159 ns at the path from the
``scan_enable`` port to the ``SCE`` pin of
``u_white_linebuf/u_control/tail_lines[23]``: 3.478 ns of port budget and
4.27 ns of buffer tree from the port. All 74 failing endpoints start at a
scan control (8 at ``scan_enable`` to ``SCE`` pins, 65 at ``scan_mode``
through the reset synchronizer bypass to ``RESET_B`` recovery, one to an
SRAM's ``A_MEN``). The path belongs to no sign-off mode: ``func`` and
``bist`` hold both controls at 0 and ``shift`` holds ``scan_mode`` at 1,
and in ``shift`` the same path has +18.556 ns on the 40 ns clock. The
flow's view left both controls free on the 115 MHz clock so that shift
paths got hold repair. With both at 0 the same database reads +0.153 ns, the
sign-off command's figure. Release 1.1's repair rounds time the three
modes as the sign-off command does, so this view is gone.

Two further points came out of that reading. The repair rounds take each
port's ``-max`` budget from the slow corner's file and the ``-min`` from
the fast one, which name different reference pins, and the timer keeps the
later one. On run R5 that made the flow's view of the ``clk`` port paths
0.061 ns optimistic. Release 1.1 keeps that merge, and on run R6 the flow's
worst ``func`` path, which is no port path, equals the sign-off command's. In ``shift``, a path from ``scan_enable`` to the
TAP's falling-edge ``tdo`` flip-flop reads -0.710 ns under the shift
constraints with ``scan_enable`` free, on half a ``tck`` period, and no
mode times it. Whether ``scan_enable`` may move that close to a falling
``tck`` edge is not decided.
